name,figure,value
txsched,bench_bist_cycles,2568
txsched,bench_credit_to_grant_cycles,7
txsched,bench_grants_per_cycle,1
txsched,bench_pacing_worst_error_percent,0.3316
txsched,bench_skew_grants_per_cycle,0.987
txsched,bench_skew_rows_grants_per_cycle,0.988
txsched,cell_area_um2,20032.8
txsched,core_area_um2,49014.2
txsched,die_area_um2,49988.9
txsched,excepted_endpoints,456
txsched,exceptions,9
txsched,hold_slack_ns,0.005405
txsched,max_delays_ns,1.2333
txsched,period_ns,0.8333
txsched,power_mw,251.15
txsched,setup_slack_ns,0.013732
txsched,synth_cells,120926
txsched,timed_endpoints,153507
txsched,wire_length_um,1.35194e+06
