# txsched functional mode

set clk_period 833.3
set ring_period 4000.0
set clocks_in_phase 0

set scan_en_value 0
set bist_mode_value 0

set db_budget 375
set cc_budget 335
set credit_budget 540
set grant_budget 540
set head_budget 415

source [file join [file dirname [info script]] txsched.sdc]
