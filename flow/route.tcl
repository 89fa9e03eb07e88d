# txsched detailed routing

read_db $::env(FLOW_DIR)/5_1_global_route.odb
read_guides $::env(FLOW_DIR)/5_1_global_route.guide
set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]

# Fill goes in ahead of routing, so that the router sees the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement

# route on M2 to M7, the cells' pins on M1
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(FLOW_DIR)/5_route_drc.rpt \
    -verbose 1

# A second call goes on from the markers of the first, and finish_route mends what is left.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_time_limit 300 \
    -verbose 1
set markers [finish_route]
puts "route: $markers markers after finish_route"

# The router's patches are lost on extraction, so the layout is written first.
write_db $::env(FLOW_DIR)/5_route.odb
write_def $::env(FLOW_DIR)/5_route.def

# report the router's markers and the timing on extracted wires
detailed_route -check_only -output_drc $::env(FLOW_DIR)/5_route_markers.rpt -verbose 0
set report [open $::env(FLOW_DIR)/5_route_markers.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "route: $markers router violations"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_wire_length -summary
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
