name,figure,value
alfalfa_knn,bench_cand_stall_cycles,0
alfalfa_knn,bench_k,20
alfalfa_knn,bench_pass_cycles,4239
alfalfa_knn,cell_area_um2,1958.24
alfalfa_knn,core_area_um2,110656
alfalfa_knn,die_area_um2,110656
alfalfa_knn,excepted_endpoints,248
alfalfa_knn,exceptions,12
alfalfa_knn,hold_slack_ns,0.007955
alfalfa_knn,max_delays_ns,0.938
alfalfa_knn,pass_cycle_margin,27
alfalfa_knn,period_ns,0.938
alfalfa_knn,power_mw,60.3755
alfalfa_knn,setup_slack_ns,0.077449
alfalfa_knn,synth_cells,7442
alfalfa_knn,timed_endpoints,14263
alfalfa_knn,wire_length_um,287199
alfalfa_knn_rev1,bench_cand_stall_cycles,0
alfalfa_knn_rev1,bench_k,20
alfalfa_knn_rev1,bench_pass_cycles,4239
alfalfa_knn_rev1,cell_area_um2,1958.24
alfalfa_knn_rev1,core_area_um2,110656
alfalfa_knn_rev1,die_area_um2,110656
alfalfa_knn_rev1,excepted_endpoints,248
alfalfa_knn_rev1,exceptions,12
alfalfa_knn_rev1,hold_slack_ns,0.00798
alfalfa_knn_rev1,max_delays_ns,0.938
alfalfa_knn_rev1,pass_cycle_margin,27
alfalfa_knn_rev1,period_ns,0.938
alfalfa_knn_rev1,power_mw,60.3781
alfalfa_knn_rev1,setup_slack_ns,0.077315
alfalfa_knn_rev1,synth_cells,7499
alfalfa_knn_rev1,timed_endpoints,14267
alfalfa_knn_rev1,wire_length_um,287628
query_tile,bench_cand_stall_cycles,0
query_tile,bench_k,20
query_tile,bench_pass_cycles,4239
query_tile,cell_area_um2,2515.49
query_tile,core_area_um2,4240.96
query_tile,die_area_um2,4389.09
query_tile,excepted_endpoints,0
query_tile,exceptions,2
query_tile,hold_slack_ns,0.008795
query_tile,period_ns,0.938
query_tile,power_mw,3.32527
query_tile,setup_slack_ns,0.025186
query_tile,synth_cells,14434
query_tile,timed_endpoints,11898
query_tile,wire_length_um,94452.3
