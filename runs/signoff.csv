name,figure,value
txsched,bench_bist_cycles,2568
txsched,bench_credit_to_grant_cycles,7
txsched,bench_grants_per_cycle,1
txsched,bench_pacing_worst_error_percent,0.3316
txsched,bench_skew_grants_per_cycle,0.296
txsched,cell_area_um2,20191.4
txsched,core_area_um2,49014.2
txsched,die_area_um2,49988.9
txsched,excepted_endpoints,648
txsched,exceptions,9
txsched,hold_slack_ns,0.004426
txsched,max_delays_ns,6.2333
txsched,period_ns,0.8333
txsched,power_mw,255.42
txsched,setup_slack_ns,0.010048
txsched,synth_cells,117678
txsched,timed_endpoints,156222
txsched,wire_length_um,1.34974e+06
