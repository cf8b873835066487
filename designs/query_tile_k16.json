{
  "top": "query_tile",
  "files": [
    "rtl/knn_pkg.sv",
    "rtl/knn_clock_gate.sv",
    "rtl/knn_distance.sv",
    "rtl/knn_sorter.sv",
    "rtl/knn_drain_window.sv",
    "rtl/knn_lane.sv",
    "rtl/query_tile.sv"
  ],
  "inc": [],
  "defines": {
    "KNN_K": "16"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alfalfa_knn_tb",
    "files": [
      "rtl/knn_sync.sv",
      "rtl/knn_ahb_regs.sv",
      "rtl/knn_config_send.sv",
      "rtl/knn_config_receive.sv",
      "rtl/knn_main_status.sv",
      "rtl/knn_fabric_status.sv",
      "rtl/knn_regs.sv",
      "rtl/knn_intake.sv",
      "rtl/knn_bcast_head.sv",
      "rtl/knn_stall.sv",
      "rtl/knn_pass_ctrl.sv",
      "rtl/knn_drain_collect.sv",
      "rtl/knn_prefix_sum.sv",
      "rtl/knn_list_out.sv",
      "rtl/knn_reset_pipe.sv",
      "rtl/alfalfa_knn.sv",
      "tb/alfalfa_knn_tb.sv"
    ],
    "inc": [],
    "defines": {
      "KNN_SYNC_MODEL": "1"
    },
    "data": [
      "tests/cases_k16"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=knn",
      "+test=ball",
      "+test=random +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=random +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ahb",
      "+test=reset_main +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_fabric +verilator+rand+reset+2 +verilator+seed+8",
      "+test=crossing +seed=4 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=crossing +seed=5 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=crossing +seed=6 +verilator+rand+reset+2 +verilator+seed+16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/knn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/query_tile/setup.tcl",
    "sdc": [
      "constraints/query_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
