name,figure,value
alfalfa_knn,bench_cand_stall_cycles,0
alfalfa_knn,bench_k,20
alfalfa_knn,bench_pass_cycles,4239
alfalfa_knn,cell_area_um2,2109.33
alfalfa_knn,core_area_um2,110656
alfalfa_knn,die_area_um2,110656
alfalfa_knn,excepted_endpoints,248
alfalfa_knn,exceptions,12
alfalfa_knn,hold_slack_ns,0.016522
alfalfa_knn,max_delays_ns,0.938
alfalfa_knn,pass_cycle_margin,27
alfalfa_knn,period_ns,0.938
alfalfa_knn,power_mw,64.9891
alfalfa_knn,setup_slack_ns,0.102393
alfalfa_knn,synth_cells,7417
alfalfa_knn,timed_endpoints,14267
alfalfa_knn,wire_length_um,285737
query_tile,bench_cand_stall_cycles,0
query_tile,bench_k,20
query_tile,bench_pass_cycles,4239
query_tile,cell_area_um2,2565.95
query_tile,core_area_um2,4240.96
query_tile,die_area_um2,4389.09
query_tile,excepted_endpoints,0
query_tile,exceptions,2
query_tile,hold_slack_ns,0.011435
query_tile,period_ns,0.938
query_tile,power_mw,3.60688
query_tile,setup_slack_ns,0.050902
query_tile,synth_cells,14514
query_tile,timed_endpoints,11898
query_tile,wire_length_um,93714.6
