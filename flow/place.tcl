# txsched placement

read_db $::env(FLOW_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
run_hook constraints

# buffer inputs that reach logic straight from their pins
# An input that only feeds register data pins, or one buffer, is left as it is. Each buffer is
# kept through repair, which would take it out again on a late path.
proc buffer_inputs {pattern skip} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk}
            || ![string match $pattern $name] || [string match $skip $name]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set logic 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            set pin [[$load getMTerm] getName]
            set register [expr {[string match SDFH* [$master getName]] && $pin eq "D"}]
            set buffer [expr {[string match BUF* [$master getName]] && [llength [$net getITerms]] == 1}]
            if {!$register && !$buffer} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        regsub -all {[^A-Za-z0-9_]} $name _ label
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name port_buffer_$label -net_name port_net_$label
        set_dont_touch [get_cells port_buffer_${label}*]
        puts "place: buffer on input $name"
    }
}
buffer_inputs * scan_*

# global placement
set place_density 0.70
global_placement -timing_driven -routability_driven -density $place_density
run_hook global_placement

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# the scan inputs exist from here on
buffer_inputs scan_in* {}

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

# repair setup on the placed wires
repair_timing -setup -setup_margin 0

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
