name,figure,value
txsched,bench_bist_cycles,2568
txsched,bench_credit_to_grant_cycles,7
txsched,bench_grants_per_cycle,1
txsched,bench_one_bank_busy_grants_per_cycle,0.99
txsched,bench_one_bank_grants_per_cycle,0.988
txsched,bench_pacing_worst_error_percent,0.3316
txsched,bench_single_connection_period_cycles,16.083
txsched,bench_skew_grants_per_cycle,0.987
txsched,bench_skew_rows_grants_per_cycle,0.989
txsched,bench_sustained_turns_grants_per_cycle,1
txsched,bench_sustained_updates_grants_per_cycle,1
txsched,cell_area_um2,20185.5
txsched,core_area_um2,49014.2
txsched,die_area_um2,49988.9
txsched,excepted_endpoints,456
txsched,exceptions,9
txsched,hold_slack_ns,0.004037
txsched,max_delays_ns,1.2333
txsched,period_ns,0.8333
txsched,power_mw,250.998
txsched,setup_slack_ns,0.001228
txsched,synth_cells,123362
txsched,timed_endpoints,150165
txsched,wire_length_um,1.36596e+06
