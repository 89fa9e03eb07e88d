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
# nearest its macro's clock pin, in the place of that leaf buffer's copy.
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
# With the builder's own spacing between tree cells, this placement got a core tree of 7 to 8
# levels, against 6 to 7 in release 1.0, and a mean arrival 35 ps later, which would move every
# port budget of the hand-off. Tree cells up to 120 um apart build it in 6 levels.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -distance_between_buffers 120 \
    -max_skew 30 \
    -max_slew 50

# A first stage at the clk port. With tree cells 120 um apart the builder puts the root buffer
# 83 um from the port, so the port drives that wire itself, and the tree below the root is one
# level shorter than in release 1.0: the hand-off's mean arrival at the registers (ideal port)
# came out 19.0 ps earlier at SS and 10.6 ps at FF than in 1.0, while a port driven as in the
# constraints read 4.8 ps later at SS. A buffer at the port puts back the 1.0 structure, a root
# cell beside the port, and the 1.0 insertion. A BUFx12f in L moved the hand-off's mean to
# +5.2 ps (SS) and +3.5 ps (FF) of 1.0; the same cell in SL reads 3.3 and 0.8 ps earlier.
proc add_port_stage {clock master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_port_$clock]
    set net [odb::dbNet_create $block clknet_port_$clock]
    $net setSigType CLOCK
    set rule [$port_net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    [$stage findITerm A] connect $port_net
    [$stage findITerm Y] connect $net
    # on the lowest row, centred on the port; detailed placement legalizes it
    set box [$bterm getBBox]
    set y ""
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {$y eq "" || $row_y < $y} {
            set y $row_y
        }
    }
    set x [expr {([$box xMin] + [$box xMax] - [[$stage getMaster] getWidth]) / 2}]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    puts "cts: $master at the $clock port drives [llength $loads] root cell(s)"
}
add_port_stage clk BUFx12f_ASAP7_75t_SL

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
