# txsched timing ECO on the routed layout

read_db $::env(FLOW_DIR)/5_route.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min

# Each register-file clock gate takes again the threshold flavour whose pin arrival on the routed
# wires comes nearest that of release 1.0's final layout at SS and FF. The flavours share one
# footprint and pin shapes, so no wire moves; the clock-tree stage chose on estimated wires.
source [file join [file dirname [info script]] macro_gates.tcl]
set reference [file join [file dirname [info script]] macro_clocks_1v0_final.txt]
set arrivals [dict create]
set stream [open $reference]
foreach line [split [read $stream] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {![string match #* $line] && [llength $fields] >= 6} {
        dict set arrivals "[lindex $fields 0]/[lindex $fields 1]" [list [lindex $fields 2] [lindex $fields 4]]
    }
}
close $stream
set gate_pins {}
foreach entry [macro_clock_gates] {
    lassign $entry gate macro pin
    if {$gate eq "NONE"} {
        error "eco: [$macro getName]/$pin has no clock gate"
    }
    set name "[$macro getName]/$pin"
    if {![dict exists $arrivals $name]} {
        error "eco: $name has no 1.0 arrival in $reference"
    }
    lappend gate_pins $gate $name [[$gate getMaster] getName]
}
set measured [dict create]
foreach flavour {SL L R} {
    foreach {gate name master} $gate_pins {
        $gate swapMaster [[ord::get_db] findMaster [regsub {_(SL|L|R)$} $master "_$flavour"]]
    }
    foreach {gate name master} $gate_pins {
        set sta_pin [get_pins $name]
        dict set measured $name $flavour [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
    }
}
set swapped 0
set worst 0.0
foreach {gate name master} $gate_pins {
    lassign [dict get $arrivals $name] ss0 ff0
    set best ""
    foreach flavour {SL L R} {
        lassign [dict get $measured $name $flavour] ss ff
        set change [expr {max(abs($ss - $ss0), abs($ff - $ff0))}]
        if {$best eq "" || $change < $best_change} {
            set best $flavour
            set best_change $change
        }
    }
    set chosen [regsub {_(SL|L|R)$} $master "_$best"]
    $gate swapMaster [[ord::get_db] findMaster $chosen]
    if {$chosen ne $master} {
        incr swapped
    }
    set worst [expr {max($worst, $best_change)}]
}
puts [format "eco: %d of %d register-file clock gates change flavour; pins within %.1f ps of their 1.0 final arrivals" \
    $swapped [expr {[llength $gate_pins] / 3}] $worst]
report_worst_slack -max
report_worst_slack -min

# note each cell's master and place, and each net's pins
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins [$net getId] [lsort -integer [lmap term [$net getITerms] {$term getId}]]
    }
    return $pins
}

# repair on extracted wires, with the fill taken out to make room
remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_hold

# mend the slew of delay cells that hold repair put before heavy loads
# A 10% margin covers the wires that routing adds: one such cell read 326 ps against 320.
repair_design -slew_margin 10

# Only new and resized cells move in legalization: the rest are locked for it.
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $id]
        && [lindex [dict get $cells_before $id] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or whose cells changed or moved, is routed again.
set cells_after [cell_states $block]
set touched {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $cells_before $id] || [dict get $cells_before $id] ne [dict get $cells_after $id]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getId] $net
            }
        }
    }
}
foreach {id pins} [net_pins $block] {
    if {![dict exists $pins_before $id] || [dict get $pins_before $id] ne $pins} {
        dict set touched $id [odb::dbNet_getNet $block $id]
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# fill, route the changed nets and reconnect the supplies
filler_placement $fill_cells
global_connect
check_placement
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(FLOW_DIR)/6_eco_drc.rpt \
    -verbose 1

write_db $::env(FLOW_DIR)/6_eco.odb
write_def $::env(FLOW_DIR)/6_eco.def

# report
detailed_route -check_only -output_drc $::env(FLOW_DIR)/6_eco_markers.rpt -verbose 0
set report [open $::env(FLOW_DIR)/6_eco_markers.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "eco: $markers router violations"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
