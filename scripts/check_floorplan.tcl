# txsched floorplan and scan check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# report one item
proc verdict {item ok detail} {
    if {$ok} {
        puts "pass  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr ::failures
    }
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# outline at 62% of the floorplan's cell area, 1.4:1
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
    verdict utilization 0 "the floorplan's cell area is not recorded in the database"
} else {
    set cell_area [$property getValue]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    verdict utilization [expr {abs($utilization - 0.62) <= 0.005}] \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
            [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_width * $core_height}]]
}
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 1.4) <= 0.01}] [format "%.3f (%.2f x %.2f um)" $aspect $core_width $core_height]

# macro edges, order and orientation
# An upright macro has its pins on the west edge in R0 and MX, on the east edge in MY and R180.
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"
        && [regexp {u_bank\D*?(\d+)|(\d+)\D*?u_bank} [string map {\\ {}} [$inst getName]] -> bank_after bank_before]} {
        lappend banks "$bank_after$bank_before"
    }
}
set banks_per_edge [expr {max(1, [llength [lsort -unique $banks]] / 2)}]
set bank_width [expr {$core_width / $banks_per_edge}]
set connection_count 0
set group_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {$master eq "fakeregfile_128x64"} {
        incr connection_count
        regexp {u_bank\D*?(\d+)|(\d+)\D*?u_bank} $name -> bank_after bank_before
        set bank "$bank_after$bank_before"
        regexp {u_conn_([ab])([0-3])} $name -> column row
        if {$bank < $banks_per_edge} {
            set on_edge [expr {abs([microns [$box yMax]] - $core_top) < 1.0}]
        } else {
            set on_edge [expr {abs([microns [$box yMin]] - $core_bottom) < 1.0}]
        }
        set bank_left [expr {$core_left + ($bank % $banks_per_edge) * $bank_width}]
        set in_slot [expr {$left >= $bank_left - 0.01 && $right <= $bank_left + $bank_width + 0.01}]
        # pairs alternate b a, a b along the bank, the left macro of each pair with its pins west
        set slot [expr {2 * $row + (($column eq "a") == ($row % 2 == 0))}]
        set faces_right_way [expr {$pins_east == ($slot % 2)}]
        verdict "macro $name" [expr {$fixed && $on_edge && $in_slot && $faces_right_way}] \
            "bank $bank [expr {$bank < $banks_per_edge ? "north" : "south"}] edge $on_edge, slot $in_slot, [$inst getOrient] pins [expr {$pins_east ? "east" : "west"}], status [$inst getPlacementStatus]"
    } elseif {$master eq "fakeregfile_64x64"} {
        incr group_count
        set top [microns [$box yMax]]
        set bottom [microns [$box yMin]]
        set west_of_centre [expr {$right <= $centre_x && $left >= $core_left + $core_width / 8}]
        set near_centre [expr {$bottom >= $centre_y - 40.0 && $top <= $centre_y + 40.0}]
        verdict "macro $name" [expr {$fixed && $west_of_centre && $near_centre && [$inst getOrient] in {R0 MY}}] \
            [format "x %.1f..%.1f y %.1f..%.1f %s, status %s" $left $right $bottom $top [$inst getOrient] [$inst getPlacementStatus]]
    }
}
verdict "macro count" [expr {$connection_count == 32 && $group_count == 12}] "$connection_count connection, $group_count group"

# keep-outs: no row within the halo of a macro
set halo_x 2.16
set halo_y 1.08
set intrusions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $halo_x + 0.001}]
    set right [expr {[microns [$box xMax]] + $halo_x - 0.001}]
    set bottom [expr {[microns [$box yMin]] - $halo_y + 0.001}]
    set top [expr {[microns [$box yMax]] + $halo_y - 0.001}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[microns [$area xMax]] > $left && [microns [$area xMin]] < $right
            && [microns [$area yMax]] > $bottom && [microns [$area yMin]] < $top} {
            incr intrusions
        }
    }
}
verdict keep-outs [expr {$intrusions == 0}] "$intrusions rows inside a macro halo of $halo_x x $halo_y um"

# register-file clock gates: one on each macro clock pin, beside the pin on the macro's pin side
# (wholly past the pin-side edge), outside the halo and within 5 um of the pin (centre to centre,
# along x and y)
source [file join [file dirname [info script]] .. flow macro_gates.tcl]
set gate_limit 5.0
set positions [macro_gate_positions $halo_x $halo_y]
set misplaced {}
set farthest 0.0
foreach position $positions {
    lassign $position gate macro pin side distance on_side
    set farthest [expr {max($farthest, $distance)}]
    if {$gate eq "NONE" || !$on_side || $distance > $gate_limit} {
        lappend misplaced [format "%s/%s: %s, %s side, %.2f um" [string map {\\ {}} $macro] $pin \
            [string map {\\ {}} $gate] $side $distance]
    }
}
verdict "register-file clock gates" [expr {[llength $positions] == 88 && [llength $misplaced] == 0}] \
    [format "%d gated pins, %d misplaced, farthest %.2f um from its pin (limit %.1f)%s" [llength $positions] \
        [llength $misplaced] $farthest $gate_limit \
        [expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 3] {; }]" : ""}]]

# pin sides by prefix
set die [$block getDieArea]
set sides {db_* west cc_* west credit_* east grant_* east head_* east ring_* south scan_* south bist_* south clk south rst_n south}
set misplaced {}
set east_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } else {
            set side north
        }
        if {$side ne $want} {
            lappend misplaced "$name ($side)"
        }
        if {$side eq "east"} {
            lappend east_pins [list $name [$box yMin]]
        }
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# east pin order against the committed view
set order [lmap pin [lsort -integer -decreasing -index 1 $east_pins] {lindex $pin 0}]
if {[file exists flow/east_pins.txt]} {
    set view [open flow/east_pins.txt]
    set committed [lmap line [split [string trim [read $view]] "\n"] {
        if {[string match "#*" $line]} continue
        lindex $line 0
    }]
    close $view
    verdict "east pin order" [expr {$order eq $committed}] "[llength $order] pins north to south, view flow/east_pins.txt"
} else {
    verdict "east pin order" 0 "flow/east_pins.txt is missing"
}

# power on M8 and M9 only: other layers carry rails and via stack pads alone
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
            if {$layer ni {M8 M9} && [$shape getWireShapeType] ne "FOLLOWPIN" && $length > 1.0} {
                incr stray
            }
        }
    }
}
verdict "power layers" [expr {$stray == 0}] "$stray supply shapes longer than 1 um outside M8/M9 and the rails"

# signal pins and wires on M1 to M7
set high 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                incr high
            }
        }
    }
}

# The database gives no shapes of routed wires here, so they are read from the DEF written with it.
set layout_def [file rootname $::env(CHECK_DB)].def
if {[file exists $layout_def]} {
    set file [open $layout_def]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "NETS *" $line]} {
            set inside 1
        } elseif {[string match "END NETS*" $line]} {
            break
        } elseif {$inside && [regexp {\m(M8|M9)\M} $line]} {
            incr high
        }
    }
    close $file
} else {
    puts "note  signal layers: $layout_def is missing, routed wires not judged"
}
verdict "signal layers" [expr {$high == 0}] "$high signal pins or wires above M7"

# the flow's routing layer setting
rename set_routing_layers flow_set_routing_layers
proc set_routing_layers {args} {
    set ::routing_layers $args
}
source flow/setup.tcl
rename set_routing_layers {}
rename flow_set_routing_layers set_routing_layers
set signal_layers [lindex $routing_layers [expr {[lsearch $routing_layers -signal] + 1}]]
verdict "routing setting" [expr {[lindex [split $signal_layers -] end] eq "M7"}] "set_routing_layers $routing_layers"

# SLVT share of the standard cells, taps left out
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
verdict "threshold mix" [expr {$slvt_share <= 0.35}] [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells" \
    [expr {100 * $slvt_share}] [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] $total]

# scan flops and chains
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {[llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain flops besides the reset synchronizers"

source [file join [file dirname [info script]] scan_chains.tcl]
set chains {}
foreach chain [trace_scan_chains $block] {
    if {[llength [dict get $chain flops]]} {
        lappend chains $chain
    }
}
if {[llength $chains] == 0} {
    puts "note  chains: not stitched yet, count and balance not judged"
} else {
    set lengths [lmap chain $chains {llength [dict get $chain flops]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set stitched [tcl::mathop::+ {*}$lengths]
    set wrong_ends {}
    foreach chain $chains {
        if {[dict get $chain end] ne "scan_out\[[dict get $chain index]\]"} {
            lappend wrong_ends [dict get $chain index]
        }
    }
    verdict chains [expr {[llength $chains] <= 24 && ($longest - $shortest) <= 0.05 * $longest}] \
        "[llength $chains] chains of $shortest to $longest flops"
    verdict "chain ends" [expr {[llength $wrong_ends] == 0 && $stitched == $scan_flops}] \
        "$stitched of $scan_flops scan flops on chains, [llength $wrong_ends] chains miss their own scan_out [lrange $wrong_ends 0 4]"
}

puts "check: $failures failed"
if {$failures} {
    exit 1
}
