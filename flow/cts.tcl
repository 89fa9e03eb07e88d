# txsched clock tree

read_db $::env(FLOW_DIR)/3_place.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
run_hook constraints
set block [ord::get_db_block]

# centre of an instance pin, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree builder would give the register files a tree of their own, clocked well ahead of their
# registers, and would balance the gated branches coarsely. Each register-file clock pin has a
# clock gate of its own, which stands beside the pin; the gates' clock pins are taken off before
# the tree is built, and each gate then hangs on the input net of the leaf buffer of the register
# nearest its macro's clock pin, in the place of that leaf buffer's copy. Where that net misses the
# pin's 1.0 arrival, the macro's two gates move to a nearby tree net that meets it better (below).
source [file join [file dirname [info script]] macro_gates.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
set macro_gates {}
foreach entry [macro_clock_gates] {
    lassign $entry gate macro pin
    if {$gate eq "NONE"} {
        error "cts: [$macro getName]/$pin has no clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    lassign [pin_centre [$macro findITerm $pin]] x y
    set nearest ""
    set best 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$term getInst] getMaster] getName]]} {
            continue
        }
        lassign [pin_centre $term] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest [$term getInst]
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no register shares [$net getName] with [$gate getName]"
    }
    odb::dbStringProperty_create $gate nearest_register [$nearest getName]
    $clock_pin disconnect
    lappend macro_gates $gate $nearest
}
puts "cts: [expr {[llength $macro_gates] / 2}] register-file clock gates held off the tree"

# build the clk and ring_clk trees
# Tree cells up to 120 um apart keep the core tree at the depth that the hand-off budgets assume.
# The builder's own spacing adds a level and about 35 ps of mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -distance_between_buffers 120 \
    -max_skew 30 \
    -max_slew 50

# The clk port drives the root buffer's wire itself, with no buffer at the port. The integration
# notes give the resulting mean arrival of each release.

# hang each gate on the input net of its register's leaf buffer
set index 0
foreach {gate flop} $macro_gates {
    set leaf [[$flop findITerm CLK] getNet]
    set driver ""
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        [$gate findITerm CLK] connect $leaf
        continue
    }
    [$gate findITerm CLK] connect [[$driver findITerm A] getNet]
    incr index
}
puts "cts: $index register-file clock gates on leaf-buffer input nets"

# Choose each gate's threshold flavour so that its macro pin is clocked as in release 1.0, where a
# copy of the leaf buffer drove both pins: the pin's latest arrival at SS and earliest at FF are
# taken with every gate in each flavour, and each gate keeps the flavour nearest its 1.0 arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]
set reference [file join [file dirname [info script]] macro_clocks_1v0.txt]
set arrivals [dict create]
set stream [open $reference]
foreach line [split [read $stream] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {![string match #* $line] && [llength $fields] >= 6} {
        lassign $fields macro pin ss ss_slew ff
        dict set arrivals "$macro/$pin" [list $ss $ff]
    }
}
close $stream
set flavours {SL L R}
set measured [dict create]
set chosen [dict create]
set gate_pins {}
foreach {gate flop} $macro_gates {
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            set macro_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    lappend gate_pins $gate $macro_pin "[$flop getName]/CLK"
}
foreach flavour $flavours {
    foreach {gate name register} $gate_pins {
        set master [regsub {_(SL|L|R)$} [[$gate getMaster] getName] "_$flavour"]
        $gate swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    foreach {gate name register} $gate_pins {
        set pin [get_pins $name]
        dict set measured $name $flavour [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
foreach {gate name register} $gate_pins {
    if {![dict exists $arrivals $name]} {
        error "cts: $name has no 1.0 arrival in $reference"
    }
    lassign [dict get $arrivals $name] ss0 ff0
    set best ""
    foreach flavour $flavours {
        lassign [dict get $measured $name $flavour] ss ff
        set change [expr {max(abs($ss - $ss0), abs($ff - $ff0))}]
        if {$best eq "" || $change < $best_change} {
            set best $flavour
            set best_change $change
        }
    }
    set master [regsub {_(SL|L|R)$} [[$gate getMaster] getName] "_$best"]
    $gate swapMaster [[ord::get_db] findMaster $master]
    dict incr chosen $best
}
puts "cts: gate flavours [join [lmap flavour $flavours {expr {[dict exists $chosen $flavour] ? "$flavour [dict get $chosen $flavour]" : "$flavour 0"}}] {, }]"

# A pin on its register's branch keeps that register's arrival, which this tree need not give
# as release 1.0's did. So the two gates of a macro whose
# pins stay more than $branch_aim ps from their 1.0 arrivals at SS or FF are tried together on the
# input nets of other clock buffers within $branch_reach um, the $branch_candidates nets first whose
# arrival at that buffer, less the gates' present input arrival, brings the pins nearest their 1.0
# arrivals. Macros are taken in turn, worst first, and every trial is measured on all 88 pins,
# since a gate's wire slows the net it joins (by about 5 ps at SS on a trial): a macro moves to the
# net, and then to the flavour, that lowers the sum over all pins of the squared excess over
# $branch_aim ps.
# Only nets that the clk port reaches through buffers alone, as many buffer stages deep as the
# gate's own net, are candidates: a gate then stays on an ungated branch, one stage above its
# register's clock pin as on its own net, and zero-delay simulation of the netlist sees its macro
# take the same edge as the register. Candidates from every clock buffer once put a macro's gates
# behind an enqueue clock gate and another's one stage deeper, and the netlist then failed
# sign-off's equivalence and gate-level simulation.
set branch_aim 5.0
set branch_reach 60.0
set branch_candidates 3
set branch_passes 1
proc gate_pin_errors {gate_pins arrivals} {
    estimate_parasitics -placement
    set errors [dict create]
    foreach {gate name register} $gate_pins {
        set pin [get_pins $name]
        lassign [dict get $arrivals $name] ss0 ff0
        set ss [get_property $pin arrival_max_rise]
        set ff [get_property $pin arrival_min_rise]
        dict set errors $gate [list [expr {max(abs($ss - $ss0), abs($ff - $ff0))}] $ss $ff]
    }
    return $errors
}
proc branch_excess {errors aim} {
    set sum 0.0
    dict for {gate entry} $errors {
        set sum [expr {$sum + max(0.0, [lindex $entry 0] - $aim) ** 2}]
    }
    return $sum
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc hang_gates {gates net} {
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne $net} {
            $clock_pin disconnect
            $clock_pin connect $net
        }
    }
}
proc gates_flavour {gates master} {
    foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $master]
    }
}
set errors [gate_pin_errors $gate_pins $arrivals]
set first_errors $errors
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# depth of a net from the clk port through buffers alone; -1 where a non-buffer drives on the way
proc tree_depth {net} {
    set depth 0
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            set bterm [[ord::get_db_block] findBTerm clk]
            return [expr {[$bterm getNet] eq $net ? $depth : -1}]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return -1
        }
        incr depth
        set net [[$driver findITerm A] getNet]
    }
}
set tree_buffers {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK" || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
    }
    set input [get_pins [$inst getName]/A]
    set depth [tree_depth [[$inst findITerm A] getNet]]
    if {$depth < 0} {
        continue
    }
    lappend tree_buffers [list [inst_centre $inst] [[$inst findITerm A] getNet] $depth \
        [get_property $input arrival_max_rise] [get_property $input arrival_min_rise]]
}
# the macros' gate pairs, worst pin first
set pairs [dict create]
foreach {gate name register} $gate_pins {
    dict lappend pairs [lindex [split $name /] 0] $gate $name
}
set tried 0
set moved_pairs 0
for {set pass 0} {$pass < $branch_passes} {incr pass} {
    set order {}
    dict for {macro list} $pairs {
        set worst 0.0
        foreach {gate name} $list {
            set worst [expr {max($worst, [lindex [dict get $errors $gate] 0])}]
        }
        if {$worst > $branch_aim} {
            lappend order [list $worst $macro]
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $order] {
        set macro [lindex $entry 1]
        set gates {}
        set names {}
        foreach {gate name} [dict get $pairs $macro] {
            lappend gates $gate
            lappend names $name
        }
        set gate [lindex $gates 0]
        set net [[$gate findITerm CLK] getNet]
        set master [[$gate getMaster] getName]
        # rank the nets in reach by the arrival they predict for the pair's worse pin
        lassign [inst_centre $gate] gate_x gate_y
        set clock_input [get_pins [$gate getName]/CLK]
        set gate_ss [get_property $clock_input arrival_max_rise]
        set gate_ff [get_property $clock_input arrival_min_rise]
        set own_depth [tree_depth $net]
        set nearest [dict create]
        foreach buffer $tree_buffers {
            lassign $buffer centre other other_depth buffer_ss buffer_ff
            if {$other_depth != $own_depth} {
                continue
            }
            set distance [expr {(abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)) / double($dbu)}]
            if {$other eq $net || $distance > $branch_reach} {
                continue
            }
            set predicted 0.0
            foreach pair_gate $gates name $names {
                lassign [dict get $errors $pair_gate] error ss ff
                lassign [dict get $arrivals $name] ss0 ff0
                set predicted [expr {max($predicted, abs($ss + $buffer_ss - $gate_ss - $ss0), abs($ff + $buffer_ff - $gate_ff - $ff0))}]
            }
            set key [$other getName]
            if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 2]} {
                dict set nearest $key [list $predicted $other $distance]
            }
        }
        set best_excess [branch_excess $errors $branch_aim]
        set best_net $net
        set best_errors $errors
        foreach candidate [lrange [lsort -real -index 0 [dict values $nearest]] 0 [expr {$branch_candidates - 1}]] {
            hang_gates $gates [lindex $candidate 1]
            set trial [gate_pin_errors $gate_pins $arrivals]
            incr tried
            if {[branch_excess $trial $branch_aim] < $best_excess - 0.5} {
                set best_excess [branch_excess $trial $branch_aim]
                set best_net [lindex $candidate 1]
                set best_errors $trial
            }
        }
        hang_gates $gates $best_net
        set best_master $master
        foreach flavour $flavours {
            set other [regsub {_(SL|L|R)$} $master "_$flavour"]
            if {$other eq $master} {
                continue
            }
            gates_flavour $gates $other
            set trial [gate_pin_errors $gate_pins $arrivals]
            incr tried
            if {[branch_excess $trial $branch_aim] < $best_excess - 0.5} {
                set best_excess [branch_excess $trial $branch_aim]
                set best_master $other
                set best_errors $trial
            }
        }
        gates_flavour $gates $best_master
        set errors $best_errors
        if {$best_net ne $net} {
            incr moved_pairs
        }
    }
}
set errors [gate_pin_errors $gate_pins $arrivals]
set beyond 0
set worst 0.0
set first_beyond 0
foreach {gate name register} $gate_pins {
    set error [lindex [dict get $errors $gate] 0]
    set worst [expr {max($worst, $error)}]
    if {$error > 10.0} {
        incr beyond
    }
    if {[lindex [dict get $first_errors $gate] 0] > 10.0} {
        incr first_beyond
    }
    if {abs($error - [lindex [dict get $first_errors $gate] 0]) > 0.05} {
        puts [format "branch: %s %.1f -> %.1f ps" $name [lindex [dict get $first_errors $gate] 0] $error]
    }
}
puts [format "cts: %d moves of a macro's gate pair to another branch in %d trials; pins beyond 10 ps of their 1.0 arrival %d, before %d; the worst %.1f ps" \
    $moved_pairs $tried $beyond $first_beyond $worst]
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold at both corners
repair_timing -setup
repair_hold

# mend the slew of delay cells that hold repair put before heavy loads
# A 10% margin covers the wires that routing adds: one such cell read 326 ps against 320.
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# each register-file clock pin against its 1.0 arrival, and against its register
report_macro_clocks $::env(FLOW_DIR)/macro_clocks_cts.txt $reference
foreach clock {clk ring_clk} {
    puts [format "cts: %s mean arrival at the registers %.1f ps at SS, %.1f ps at FF" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
