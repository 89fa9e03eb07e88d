# txsched constraints common to all modes

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# static test inputs
set_case_analysis $scan_en_value [get_ports scan_en]
set_case_analysis $bist_mode_value [get_ports bist_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs get 10% in place of 5%, and their
# setup checks 10% more.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]

# west: doorbells
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -min 0 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$clk_outside -max $db_budget [get_ports {db_valid db_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports db_ready]
set_output_delay {*}$clk_outside -max $db_budget [get_ports db_ready]

# west: rate updates
set_input_delay {*}$clk_outside -min 0 [get_ports {cc_valid cc_data[*]}]
set_input_delay {*}$clk_outside -max $cc_budget [get_ports {cc_valid cc_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports cc_ready]
set_output_delay {*}$clk_outside -max $cc_budget [get_ports cc_ready]

# east: credits
set_input_delay {*}$clk_outside -min 0 [get_ports {credit_valid[*] credit_count[*]}]
set_input_delay {*}$clk_outside -max $credit_budget [get_ports {credit_valid[*] credit_count[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {credit_ready credit_init}]
set_output_delay {*}$clk_outside -max $credit_budget [get_ports {credit_ready credit_init}]

# east: grants
set_output_delay {*}$clk_outside -min 0 [get_ports {grant_valid grant_data[*]}]
set_output_delay {*}$clk_outside -max $grant_budget [get_ports {grant_valid grant_data[*]}]

# east: head-length updates
set_input_delay {*}$clk_outside -min 0 [get_ports {head_valid head_data[*]}]
set_input_delay {*}$clk_outside -max $head_budget [get_ports {head_valid head_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports head_ready]
set_output_delay {*}$clk_outside -max $head_budget [get_ports head_ready]

# south: scan and BIST
set south_budget [expr {$clk_period / 2}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in[*] bist_mode bist_start}]
set_input_delay {*}$clk_outside -max $south_budget [get_ports {scan_en scan_in[*] bist_mode bist_start}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$clk_outside -max $south_budget [get_ports {scan_out[*] bist_done bist_fail}]

# Outside shift mode scan_out carries the last register of each chain, which nothing reads, so it
# is not timed there. Shift mode times it against its own 5 ns clock.
if {$scan_en_value == 0} {
    set_false_path -to [get_ports {scan_out[*]}]
}

# south: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {$ring_period / 2}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets are asserted asynchronously and reach only their reset synchronizers, so the
# pin to synchronizer path is bounded to 400 ps and has no hold check.
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring node and the core are asynchronous in func and bist mode. Requests and answers cross
# through txsched_sync pairs with the data held stable, so each crossing is bounded to the faster
# period and has no hold check. In shift mode the tester drives both clocks from one source in
# phase, and one chain shifts from the ring_clk flops through its lockup latch into clk flops, so
# there a path between the clocks is timed as one within a clock, setup and hold with latency.
if {!$clocks_in_phase} {
    set crossing_bound [expr {min($clk_period, $ring_period)}]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
