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

# The tree builder would give the macros a tree of their own, clocked well ahead of their
# registers. Their clock pins are taken off before the tree is built, and each macro then gets a
# buffer of its own beside the leaf buffer of the nearest register on the same clock net.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    set nearest ""
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [pin_centre $iterm] x y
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
            error "cts: no register shares [$net getName] with [$inst getName]/$name"
        }
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins]} {
        lappend macro_clocks $pins $nearest
    }
}
puts "cts: clock pins of [expr {[llength $macro_clocks] / 2}] macros held off the tree"

# build the clk and ring_clk trees
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 30 \
    -max_slew 50

# drive each macro's clock pins from a copy of its register's leaf buffer, beside the pins
set index 0
foreach {pins flop} $macro_clocks {
    set leaf [[$flop findITerm CLK] getNet]
    set driver ""
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        foreach iterm $pins {
            $iterm connect $leaf
        }
        continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [pin_centre [lindex $pins 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "cts: $index macro clock buffers"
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

write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
