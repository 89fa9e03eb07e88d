name,figure,value
txsched,bench_bist_cycles,2568
txsched,bench_credit_to_grant_cycles,7
txsched,bench_grants_per_cycle,1
txsched,bench_one_bank_grants_per_cycle,0.988
txsched,bench_pacing_worst_error_percent,0.3316
txsched,bench_single_connection_period_cycles,16.083
txsched,bench_skew_grants_per_cycle,0.987
txsched,bench_skew_rows_grants_per_cycle,0.988
txsched,bench_sustained_updates_grants_per_cycle,1
txsched,cell_area_um2,20096.6
txsched,core_area_um2,49014.2
txsched,die_area_um2,49988.9
txsched,excepted_endpoints,456
txsched,exceptions,9
txsched,hold_slack_ns,0.004349
txsched,max_delays_ns,1.2333
txsched,period_ns,0.8333
txsched,power_mw,251.262
txsched,setup_slack_ns,0.007597
txsched,synth_cells,121946
txsched,timed_endpoints,153225
txsched,wire_length_um,1.38238e+06
