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
# A gate whose pin stays more than $size_aim ps from its 1.0 arrival in every flavour of its
# ICGx4 cell takes the next drive, ICGx5, one site wider, where that brings the pin nearer. Such a
# gate keeps the edge that faces its macro and grows
# away from it; the cells that it then overlaps are legalized again, and the nets of both are
# routed again, below.
set size_aim 9.0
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
    if {![regexp {^ICGx4_ASAP7_75t_(SL|L|R)$} [[$gate getMaster] getName]]} {
        error "eco: $name has the gate cell [[$gate getMaster] getName], not an ICGx4"
    }
    lappend gate_pins $gate $name [[$gate getMaster] getName]
}
set placed [dict create]
foreach {gate name master} $gate_pins {
    set box [$gate getBBox]
    dict set placed $gate [list [$box xMin] [$box xMax] [$box yMin]]
}
set measured [dict create]
foreach size {ICGx4 ICGx5} {
    foreach flavour {SL L R} {
        foreach {gate name master} $gate_pins {
            $gate swapMaster [[ord::get_db] findMaster "${size}_ASAP7_75t_$flavour"]
        }
        foreach {gate name master} $gate_pins {
            set sta_pin [get_pins $name]
            dict set measured $name "${size}_ASAP7_75t_$flavour" \
                [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
        }
    }
}
proc nearest_master {measured name size ss0 ff0} {
    set best ""
    foreach flavour {SL L R} {
        set master "${size}_ASAP7_75t_$flavour"
        lassign [dict get $measured $name $master] ss ff
        set change [expr {max(abs($ss - $ss0), abs($ff - $ff0))}]
        if {$best eq "" || $change < [lindex $best 1]} {
            set best [list $master $change]
        }
    }
    return $best
}
set swapped 0
set resized {}
set worst 0.0
foreach {gate name master} $gate_pins {
    lassign [dict get $arrivals $name] ss0 ff0
    lassign [nearest_master $measured $name ICGx4 $ss0 $ff0] chosen change
    if {$change > $size_aim} {
        lassign [nearest_master $measured $name ICGx5 $ss0 $ff0] stronger stronger_change
        if {$stronger_change < $change} {
            puts [format "eco: %s takes %s, %.1f ps from its 1.0 arrival against %.1f ps as %s" \
                $name $stronger $stronger_change $change $chosen]
            set chosen $stronger
            set change $stronger_change
            lappend resized $gate
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $chosen]
    lassign [dict get $placed $gate] x0 x1 y0
    set width [expr {[[$gate getBBox] xMax] - [[$gate getBBox] xMin]}]
    set macro_box [[$block findInst [lindex [split $name /] 0]] getBBox]
    # grow away from the macro, so that the gate stays wholly on the macro's pin side
    if {$x1 <= [$macro_box xMin]} {
        set x0 [expr {$x1 - $width}]
    } elseif {$x0 < [$macro_box xMax]} {
        error "eco: $name's gate [$gate getName] is not beside its macro"
    }
    set status [$gate getPlacementStatus]
    $gate setPlacementStatus PLACED
    $gate setLocation $x0 $y0
    $gate setPlacementStatus $status
    if {[[$gate getBBox] xMin] != $x0 || [[$gate getBBox] yMin] != $y0} {
        error "eco: [$gate getName] did not take its place"
    }
    if {$chosen ne $master} {
        incr swapped
    }
    set worst [expr {max($worst, $change)}]
}
puts [format "eco: %d of %d register-file clock gates change cell, %d of them to ICGx5; pins within %.1f ps of their 1.0 final arrivals" \
    $swapped [expr {[llength $gate_pins] / 3}] [llength $resized] $worst]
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
# The layout constraints hold bist_mode at 0, so timing carries no slew on its net, and the
# electrical repairs would leave that net alone, while sign-off checks its slew in every mode. Its
# port buffer drives loads up to 150 um away, so the repairs of slew, load and fanout here see
# bist_mode free.
unset_case_analysis [get_ports bist_mode]
repair_design
set_case_analysis 0 [get_ports bist_mode]
# The repair times its changes on global routes, and a repaired path can read a few ps worse once
# routed again, so it aims 5 ps beyond the clock.
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_hold

# mend the slew of delay cells that hold repair put before heavy loads
# A 10% margin covers the wires that routing adds: one such cell read 326 ps against 320.
unset_case_analysis [get_ports bist_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports bist_mode]

# Only new and resized cells move in legalization, and the cells that a clock gate overlaps once
# it took ICGx5: the rest are locked for it. The gates themselves stay locked where the
# floorplan's query put them.
set widened {}
foreach gate $resized {
    set box [$gate getBBox]
    lappend widened [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps_widened {inst widened} {
    set box [$inst getBBox]
    foreach area $widened {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $id] && ![overlaps_widened $inst $widened]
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
    if {![dict exists $cells_before $id] || [dict get $cells_before $id] ne [dict get $cells_after $id]
        || $inst in $resized} {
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
