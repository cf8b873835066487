name,figure,value
alfalfa_knn,bench_cand_stall_cycles,0
alfalfa_knn,bench_k,20
alfalfa_knn,bench_pass_cycles,4239
alfalfa_knn,cell_area_um2,2101.5
alfalfa_knn,core_area_um2,110656
alfalfa_knn,die_area_um2,110656
alfalfa_knn,excepted_endpoints,252
alfalfa_knn,exceptions,12
alfalfa_knn,hold_slack_ns,0.017363
alfalfa_knn,max_delays_ns,0.938
alfalfa_knn,pass_cycle_margin,27
alfalfa_knn,period_ns,0.938
alfalfa_knn,power_mw,61.7533
alfalfa_knn,setup_slack_ns,0.1408
alfalfa_knn,synth_cells,7469
alfalfa_knn,timed_endpoints,14267
alfalfa_knn,wire_length_um,285757
alfalfa_knn_1200,bench_cand_stall_cycles,0
alfalfa_knn_1200,bench_k,20
alfalfa_knn_1200,bench_pass_cycles,4239
alfalfa_knn_1200,cell_area_um2,2101.5
alfalfa_knn_1200,core_area_um2,110656
alfalfa_knn_1200,die_area_um2,110656
alfalfa_knn_1200,excepted_endpoints,252
alfalfa_knn_1200,exceptions,12
alfalfa_knn_1200,hold_slack_ns,0.017363
alfalfa_knn_1200,max_delays_ns,1.771
alfalfa_knn_1200,pass_cycle_margin,27
alfalfa_knn_1200,period_ns,0.833
alfalfa_knn_1200,power_mw,69.3069
alfalfa_knn_1200,setup_slack_ns,0.0858
alfalfa_knn_1200,synth_cells,7469
alfalfa_knn_1200,timed_endpoints,14267
alfalfa_knn_1200,wire_length_um,285757
alfalfa_knn_k16,bench_cand_stall_cycles,0
alfalfa_knn_k16,bench_k,16
alfalfa_knn_k16,bench_pass_cycles,4223
alfalfa_knn_k16,cell_area_um2,2068.16
alfalfa_knn_k16,core_area_um2,97747.6
alfalfa_knn_k16,die_area_um2,97747.6
alfalfa_knn_k16,excepted_endpoints,252
alfalfa_knn_k16,exceptions,12
alfalfa_knn_k16,hold_slack_ns,0.017904
alfalfa_knn_k16,max_delays_ns,0.938
alfalfa_knn_k16,pass_cycle_margin,27
alfalfa_knn_k16,period_ns,0.938
alfalfa_knn_k16,power_mw,58.9716
alfalfa_knn_k16,setup_slack_ns,0.126624
alfalfa_knn_k16,synth_cells,7475
alfalfa_knn_k16,timed_endpoints,14267
alfalfa_knn_k16,wire_length_um,268405
query_tile,bench_cand_stall_cycles,0
query_tile,bench_k,20
query_tile,bench_pass_cycles,4239
query_tile,cell_area_um2,2554.02
query_tile,core_area_um2,4240.96
query_tile,die_area_um2,4389.09
query_tile,excepted_endpoints,0
query_tile,exceptions,2
query_tile,hold_slack_ns,0.011978
query_tile,period_ns,0.938
query_tile,power_mw,3.41149
query_tile,setup_slack_ns,0.106956
query_tile,synth_cells,14830
query_tile,timed_endpoints,11898
query_tile,wire_length_um,93252.8
query_tile_1200,bench_cand_stall_cycles,0
query_tile_1200,bench_k,20
query_tile_1200,bench_pass_cycles,4239
query_tile_1200,cell_area_um2,2554.02
query_tile_1200,core_area_um2,4240.96
query_tile_1200,die_area_um2,4389.09
query_tile_1200,excepted_endpoints,0
query_tile_1200,exceptions,2
query_tile_1200,hold_slack_ns,0.011978
query_tile_1200,period_ns,0.833
query_tile_1200,power_mw,3.83101
query_tile_1200,setup_slack_ns,0.013929
query_tile_1200,synth_cells,14830
query_tile_1200,timed_endpoints,11898
query_tile_1200,wire_length_um,93252.8
query_tile_k16,bench_cand_stall_cycles,0
query_tile_k16,bench_k,16
query_tile_k16,bench_pass_cycles,4223
query_tile_k16,cell_area_um2,2127.64
query_tile_k16,core_area_um2,3654.62
query_tile_k16,die_area_um2,3792.26
query_tile_k16,excepted_endpoints,0
query_tile_k16,exceptions,2
query_tile_k16,hold_slack_ns,0.013602
query_tile_k16,period_ns,0.938
query_tile_k16,power_mw,3.24633
query_tile_k16,setup_slack_ns,0.020703
query_tile_k16,synth_cells,12187
query_tile_k16,timed_endpoints,10250
query_tile_k16,wire_length_um,73633.8
