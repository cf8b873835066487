{
  "top": "alfalfa_knn",
  "files": [
    "build/rev1/src/rtl/knn_pkg.sv",
    "build/rev1/src/rtl/knn_clock_gate.sv",
    "build/rev1/src/rtl/knn_distance.sv",
    "build/rev1/src/rtl/knn_sorter.sv",
    "build/rev1/src/rtl/knn_drain_window.sv",
    "build/rev1/src/rtl/knn_lane.sv",
    "build/rev1/src/rtl/query_tile.sv",
    "build/rev1/src/rtl/knn_sync.sv",
    "build/rev1/src/rtl/knn_ahb_regs.sv",
    "build/rev1/src/rtl/knn_config_send.sv",
    "build/rev1/src/rtl/knn_config_receive.sv",
    "build/rev1/src/rtl/knn_main_status.sv",
    "build/rev1/src/rtl/knn_fabric_status.sv",
    "build/rev1/src/rtl/knn_regs.sv",
    "build/rev1/src/rtl/knn_intake.sv",
    "build/rev1/src/rtl/knn_bcast_head.sv",
    "build/rev1/src/rtl/knn_stall.sv",
    "build/rev1/src/rtl/knn_pass_ctrl.sv",
    "build/rev1/src/rtl/knn_drain_collect.sv",
    "build/rev1/src/rtl/knn_prefix_sum.sv",
    "build/rev1/src/rtl/knn_list_out.sv",
    "build/rev1/src/rtl/knn_reset_pipe.sv",
    "build/rev1/src/rtl/alfalfa_knn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alfalfa_knn_tb",
    "files": [
      "build/rev1/src/tb/alfalfa_knn_tb.sv"
    ],
    "inc": [],
    "defines": {
      "KNN_SYNC_MODEL": "1"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=knn",
      "+test=ball",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ahb",
      "+test=reset_main +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_fabric +verilator+rand+reset+2 +verilator+seed+6",
      "+test=crossing +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=crossing +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=crossing +seed=3 +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/knn_model.py",
  "macros": [
    "query_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alfalfa_knn/alfalfa_knn.mk",
    "sdc": [
      "constraints/alfalfa_knn.func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
