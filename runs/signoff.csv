name,figure,value
pcu,bench_credit_latency_cycles,3
pcu,bench_cycles,3403
pcu,bench_vectors_per_kcycle,1000
pcu,bench_window_end_ns,1581
pcu,bench_window_start_ns,405
pcu,cell_area_um2,7585.48
pcu,core_area_um2,94112.6
pcu,die_area_um2,94756.5
pcu,excepted_endpoints,0
pcu,exceptions,2
pcu,hold_slack_ns,0.011251
pcu,period_ns,1.176
pcu,power_mw,173.794
pcu,setup_slack_ns,0.038156
pcu,synth_cells,25936
pcu,timed_endpoints,40850
pcu,wire_length_um,1.2393e+06
pcu_tile,bench_credit_latency_cycles,3
pcu_tile,bench_cycles,3403
pcu_tile,bench_vectors_per_kcycle,1000
pcu_tile,bench_window_end_ns,1581
pcu_tile,bench_window_start_ns,405
pcu_tile,cell_area_um2,3917.65
pcu_tile,core_area_um2,5879.82
pcu_tile,die_area_um2,6215.75
pcu_tile,excepted_endpoints,0
pcu_tile,exceptions,2
pcu_tile,hold_slack_ns,0.009117
pcu_tile,period_ns,1.176
pcu_tile,power_mw,11.0985
pcu_tile,setup_slack_ns,0.005788
pcu_tile,synth_cells,27962
pcu_tile,timed_endpoints,13018
pcu_tile,wire_length_um,157870
