# txsched global routing

read_db $::env(FLOW_DIR)/4_cts.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]

# Lower layers lose more capacity, so that the detailed router keeps room to reach the pins.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

# route, and stop here on overflow
global_route -congestion_report_file $::env(FLOW_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair setup and hold at both corners. Limits were repaired at placement and after the tree:
# repair_design here added 2,000 buffers around the group macros, whose channels are the most
# crowded, and the incremental route that followed took the clock trunks round them.
global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental

# ASAP7's technology LEF has no antenna rules, so this only confirms that none is broken.
set antenna_nets [check_antennas]
puts "global_route: $antenna_nets nets break antenna rules"

# report
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DIR)/5_1_global_route.odb
write_def $::env(FLOW_DIR)/5_1_global_route.def
write_guides $::env(FLOW_DIR)/5_1_global_route.guide
