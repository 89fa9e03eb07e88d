# Routed slack under the layout tool's default reading

# The flow and sign-off time by the Liberty tables alone. This script sets the layout tool back to
# its own reading, which adds crosstalk and stacked-input factors. Nothing here is a
# crosstalk analysis: it only shows how far that reading lies from sign-off's.
read_db $::env(FLOW_DIR)/final.odb
set timing_corners slow
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# return to the tool's own factors, which the database does not keep
run_hook crosstalk_reading

# extract the routed wires and time the slow corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "crosstalk_reading: slow corner, default reading"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
