# txsched scan shift mode

set clk_period 5000.0
set ring_period 5000.0

# The scan shift test drives both clocks from one source in phase.
set clocks_in_phase 1

set scan_en_value 1
set bist_mode_value 0

# Every port is held to half the 200 MHz period in this mode.
set db_budget 2500
set cc_budget 2500
set credit_budget 2500
set grant_budget 2500
set head_budget 2500

source [file join [file dirname [info script]] txsched.sdc]
