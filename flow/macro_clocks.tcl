# Register-file clock pins: arrival and slew at SS and FF, against a reference table
#
# Needs the procedures of macro_gates.tcl.

# Clock arrival and slew at each register-file clock pin, latest at the slow corner and earliest
# at the fast one, with the clock of the register that the pin's branch was taken from. Writes
# one line a pin, and compares with a reference table of the same form where one is given.
proc report_macro_clocks {path {reference ""}} {
    set block [ord::get_db_block]
    set before [dict create]
    if {$reference ne ""} {
        set stream [open $reference]
        foreach line [split [read $stream] "\n"] {
            set fields [regexp -all -inline {\S+} $line]
            if {[string match #* $line] || [llength $fields] < 6} {
                continue
            }
            dict set before "[lindex $fields 0] [lindex $fields 1]" [concat [lrange $fields 2 5] [lrange $fields 8 9]]
        }
        close $stream
    }
    set out [open $path w]
    puts $out "# register-file clock pins: arrival and slew in ps, latest at SS and earliest at FF"
    puts $out "# macro pin ss_arrival ss_slew ff_arrival ff_slew driver register ss_register ff_register"
    if {$reference ne ""} {
        puts $out "# then: reference ss ff, change ss ff, and against_register: change of (pin less register) ss ff"
    }
    set worst 0.0
    set worst_offset 0.0
    set compared 0
    set offsets 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach pin {rclk wclk} {
            set name "[$macro getName]/$pin"
            set sta_pin [get_pins $name]
            set ss [get_property $sta_pin arrival_max_rise]
            set ff [get_property $sta_pin arrival_min_rise]
            set ss_slew [get_property $sta_pin slew_max_rise]
            set ff_slew [get_property $sta_pin slew_min_rise]
            set gate "-"
            set register "-"
            set ss_register "-"
            set ff_register "-"
            set iterm [$macro findITerm $pin]
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver [$term getInst]
                    }
                }
            }
            if {$driver ne ""} {
                set gate [$driver getName]
                # the gate's register where the clock-tree stage noted it; else, as for the 1.0
                # macro buffers, the register nearest the pin among those of the leaf buffers
                # that share the driver's input net
                set property [odb::dbStringProperty_find $driver nearest_register]
                if {$property ne "NULL"} {
                    set register [$property getValue]
                } else {
                    set input ""
                    foreach term [$driver getITerms] {
                        if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                            set input [$term getNet]
                        }
                    }
                    lassign [macro_gate_pin_centre $iterm] x y
                    set best ""
                    if {$input ne "" && $input ne "NULL"} {
                        foreach term [$input getITerms] {
                            set leaf [$term getInst]
                            if {$leaf eq $driver || ![string match BUF* [[$leaf getMaster] getName]]} {
                                continue
                            }
                            set leaf_net [[$leaf findITerm Y] getNet]
                            foreach sink [$leaf_net getITerms] {
                                if {[[$sink getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                                    continue
                                }
                                lassign [macro_gate_pin_centre $sink] flop_x flop_y
                                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                                if {$best eq "" || $distance < $best} {
                                    set best $distance
                                    set register [[$sink getInst] getName]
                                }
                            }
                        }
                    }
                }
                if {$register ne "-"} {
                    set clock_pin [get_pins "$register/CLK"]
                    set ss_register [format %.1f [get_property $clock_pin arrival_max_rise]]
                    set ff_register [format %.1f [get_property $clock_pin arrival_min_rise]]
                }
            }
            set key "[$macro getName] $pin"
            set line [format "%s %s %.1f %.1f %.1f %.1f %s %s %s %s" [$macro getName] $pin $ss $ss_slew $ff $ff_slew \
                $gate $register $ss_register $ff_register]
            if {[dict exists $before $key]} {
                lassign [dict get $before $key] ss0 ss_slew0 ff0 ff_slew0 ss_register0 ff_register0
                set change [expr {max(abs($ss - $ss0), abs($ff - $ff0))}]
                set worst [expr {max($worst, $change)}]
                incr compared
                append line [format " reference %.1f %.1f change %+.1f %+.1f" $ss0 $ff0 [expr {$ss - $ss0}] [expr {$ff - $ff0}]]
                if {$ss_register ne "-" && $ss_register0 ne "" && $ss_register0 ne "-"} {
                    set ss_offset [expr {($ss - $ss_register) - ($ss0 - $ss_register0)}]
                    set ff_offset [expr {($ff - $ff_register) - ($ff0 - $ff_register0)}]
                    set worst_offset [expr {max($worst_offset, abs($ss_offset), abs($ff_offset))}]
                    incr offsets
                    append line [format " against_register %+.1f %+.1f" $ss_offset $ff_offset]
                }
            }
            puts $out $line
        }
    }
    close $out
    if {$reference ne ""} {
        puts [format "macro clocks: %d pins compared with %s: arrival within %.1f ps, arrival less its register's within %.1f ps (%d pins), at SS and FF" \
            $compared $reference $worst $worst_offset $offsets]
        return [list $worst $worst_offset]
    }
    return 0
}
