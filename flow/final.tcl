# txsched final layout

read_db $::env(FLOW_DIR)/6_eco.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# check the placement and the wiring
check_placement
detailed_route -check_only -output_drc $::env(FLOW_DIR)/final_markers.rpt -verbose 0
set report [open $::env(FLOW_DIR)/final_markers.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "final: $markers router violations"
run_hook final

# write the layout and the netlist, scan included and fill left out
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(FLOW_DIR)/final.v

# list the scan chains as routed
source [file join [file dirname [info script]] .. scripts scan_chains.tcl]
set chains [trace_scan_chains $block]
write_scan_chains $chains $::env(FLOW_DIR)/scan_chains
set lengths [lmap chain $chains {llength [dict get $chain flops]}]
puts "final: [llength $chains] scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# time each corner on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_wire_length -summary
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $timing_corners {
    puts "final: corner $corner"
    report_clock_skew -scenes $corner
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
