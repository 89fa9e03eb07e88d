# txsched placement

read_db $::env(FLOW_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
run_hook constraints

# global placement
set place_density 0.70
global_placement -timing_driven -routability_driven -density $place_density
run_hook global_placement

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

# legalize and refine
detailed_placement
improve_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def

# estimate congestion by a trial global route, which is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(FLOW_DIR)/3_congestion.rpt
