name,figure,value
tma,bench_drain_latency_max,6
tma,bench_lines_per_kcycle,1000
tma,bench_slow_l1_by_one_lines_per_kcycle,909
tma,bench_slow_l1_lines_per_kcycle,555
tma,bench_steady_end_ns,745
tma,bench_steady_start_ns,212
tma,cell_area_um2,14107.3
tma,core_area_um2,30803.9
tma,die_area_um2,31634.2
tma,excepted_endpoints,0
tma,exceptions,2
tma,hold_slack_ns,0.006217
tma,period_ns,0.833
tma,power_mw,266.022
tma,setup_slack_ns,0.018354
tma,synth_cells,77141
tma,timed_endpoints,101524
tma,wire_length_um,748212
tma_b,bench_drain_latency_max,6
tma_b,bench_lines_per_kcycle,1000
tma_b,bench_slow_l1_by_one_lines_per_kcycle,909
tma_b,bench_slow_l1_lines_per_kcycle,555
tma_b,bench_steady_end_ns,745
tma_b,bench_steady_start_ns,212
tma_b,cell_area_um2,13983.4
tma_b,core_area_um2,29229.3
tma_b,die_area_um2,30045
tma_b,excepted_endpoints,0
tma_b,exceptions,2
tma_b,hold_slack_ns,0.006817
tma_b,period_ns,0.833
tma_b,power_mw,266.102
tma_b,setup_slack_ns,0.042903
tma_b,synth_cells,77521
tma_b,timed_endpoints,101524
tma_b,width_share_of_revision_a,0.949764
tma_b,wire_length_um,750301
