# Register-file clock gates: finding, placing and reporting them
#
# Each of the 44 register files takes its read and write clocks through a clock gate of its own
# (88 gates), which the SRAM wrappers instantiate. The gates are found by connection, not by name:
# a gate is a clock-gate cell whose gated output drives a register-file clock pin.

# list of {gate macro pin} for every register-file clock pin, in a fixed order
proc macro_clock_gates {} {
    set block [ord::get_db_block]
    set found {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach pin {rclk wclk} {
            set iterm [$macro findITerm $pin]
            set net [$iterm getNet]
            set gate ""
            if {$net ne "NULL"} {
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "GCLK"} {
                        set gate $inst
                    }
                }
            }
            lappend found [list [expr {$gate eq "" ? "NONE" : $gate}] $macro $pin]
        }
    }
    return $found
}

# centre of an instance pin, in database units
proc macro_gate_pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pin side of a macro: its clock pins lie on the left edge of an unmirrored macro and on the
# right edge of a mirrored one.
proc macro_pin_side {macro} {
    expr {[$macro getOrient] in {MY R180} ? "right" : "left"}
}

# Place each gate beside its own macro's clock pin, on the pin side, outside the halo: the read
# gate in the row of the pin and the write gate in the row below, each in the first free sites
# counted outwards from the halo's edge. Where the channel on the pin side is too narrow for rows
# (between the group macro pairs), the gates take the first two rows above the macro's halo, just
# past the pin-side edge. Gates are fixed, so that placement packs their enable logic round them
# and the tree builder leaves them where they stand.
proc place_macro_gates {halo_x halo_y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo [expr {round($halo_x * $dbu)}]
    set halo_top [expr {round($halo_y * $dbu)}]
    set reach [expr {round(2.0 * $dbu)}]
    set gates [macro_clock_gates]
    set missing [lsearch -all -index 0 $gates NONE]
    if {[llength $gates] != 88 || [llength $missing]} {
        error "macro gates: [llength $gates] register-file clock pins, [llength $missing] without a gate; expected 88 gated pins"
    }

    # what already stands: taps, end caps and, as they are placed, the gates
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    }

    foreach entry $gates {
        lassign $entry gate macro pin
        set master [$gate getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [macro_gate_pin_centre [$macro findITerm $pin]] pin_x pin_y
        set macro_box [$macro getBBox]
        set side [macro_pin_side $macro]
        # the row that holds the pin, or the one below it for the write gate, where it reaches
        # within 2 um of the halo's edge
        set row_y [expr {$pin_y - ($pin eq "wclk" ? $height : 0)}]
        set row ""
        foreach candidate $rows {
            lassign $candidate x0 y0 x1 y1
            if {$row_y >= $y0 && $row_y < $y1} {
                if {$side eq "left" && $x1 <= [$macro_box xMin] - $halo + 1
                    && $x1 >= [$macro_box xMin] - $halo - $reach} {
                    set row $candidate
                }
                if {$side eq "right" && $x0 >= [$macro_box xMax] + $halo - 1
                    && $x0 <= [$macro_box xMax] + $halo + $reach} {
                    set row $candidate
                }
            }
        }
        set edge [expr {$side eq "left" ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
        if {$row eq ""} {
            # first (read) or second (write) row above the macro's halo, across the pin-side edge
            set edge [expr {$side eq "left" ? [$macro_box xMin] : [$macro_box xMax]}]
            set above [expr {[$macro_box yMax] + $halo_top + ($pin eq "wclk" ? $height : 0)}]
            foreach candidate $rows {
                lassign $candidate x0 y0 x1 y1
                if {$y0 >= $above && $x0 <= $edge - 2 * $width && $x1 >= $edge + 2 * $width
                    && ($row eq "" || $y0 < [lindex $row 1])} {
                    set row $candidate
                }
            }
        }
        if {$row eq ""} {
            error "macro gates: no row beside [$macro getName]/$pin on its $side side"
        }
        lassign $row x0 y0 x1 y1 orient site origin
        if {$side eq "left"} {
            set x [expr {$origin + (($edge - $width - $origin) / $site) * $site}]
            set step [expr {-$site}]
        } else {
            set x [expr {$origin + (($edge - $origin + $site - 1) / $site) * $site}]
            set step $site
        }
        set placed 0
        for {set tries 0} {$tries < 100} {incr tries} {
            set free [expr {$x >= $x0 && $x + $width <= $x1}]
            foreach box $taken {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $x + $width && $bx1 > $x && $by0 < $y1 && $by1 > $y0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set placed 1
                break
            }
            incr x $step
        }
        if {!$placed} {
            error "macro gates: no free sites beside [$macro getName]/$pin"
        }
        $gate setOrient $orient
        $gate setLocation $x $y0
        $gate setPlacementStatus LOCKED
        lappend taken [list $x $y0 [expr {$x + $width}] $y1]
    }
    puts "macro gates: [llength $gates] gates placed beside their register-file clock pins"
}

# Distance from each gate to its macro's clock pin, and its side, as the layout check reads them:
# returns {gate macro pin side distance_um on_pin_side}, where side is inside (the halo), left,
# right or across (over the macro's own columns)
proc macro_gate_positions {halo_x halo_y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo [expr {round($halo_x * $dbu)}]
    set halo_top [expr {round($halo_y * $dbu)}]
    set result {}
    foreach entry [macro_clock_gates] {
        lassign $entry gate macro pin
        if {$gate eq "NONE"} {
            lappend result [list NONE [$macro getName] $pin none -1 0]
            continue
        }
        lassign [macro_gate_pin_centre [$macro findITerm $pin]] pin_x pin_y
        set box [$gate getBBox]
        set macro_box [$macro getBBox]
        set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set in_halo [expr {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
            && [$box yMax] > [$macro_box yMin] - $halo_top && [$box yMin] < [$macro_box yMax] + $halo_top}]
        if {$in_halo} {
            set side inside
        } elseif {[$box xMax] <= [$macro_box xMin]} {
            set side left
        } elseif {[$box xMin] >= [$macro_box xMax]} {
            set side right
        } else {
            set side across
        }
        set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
        lappend result [list [$gate getName] [$macro getName] $pin $side $distance \
            [expr {$side eq [macro_pin_side $macro]}]]
    }
    return $result
}
