# txsched scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 24
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set output_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Hilbert curve index of a point on an n x n grid, n a power of two
proc hilbert_index {n x y} {
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# sort the scan flops by clock and place along the curve
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set grid 1024
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {int(double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * ($grid - 1) / $span)}]
    set y [expr {int(double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) * ($grid - 1) / $span)}]
    set entry [list [hilbert_index $grid $x $y] $inst]
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "clk"} {
        lappend clk_flops $entry
    } elseif {$root eq "ring_clk"} {
        lappend ring_flops $entry
    } else {
        error "scan: [$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set ring_flops [lsort -integer -index 0 $ring_flops]
set total [expr {[llength $clk_flops] + [llength $ring_flops]}]
puts "scan: [llength $clk_flops] clk and [llength $ring_flops] ring_clk scan flops"

# Lengths differ by one flop at most. The ring_clk flops are too few for a chain of their own, so
# they lead the chain whose stretch of the curve is nearest them, behind a lockup latch.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set ring_chain -1
if {[llength $ring_flops]} {
    set middle [lindex $ring_flops [expr {[llength $ring_flops] / 2}] 0]
    set position 0
    foreach entry $clk_flops {
        if {[lindex $entry 0] >= $middle} {
            break
        }
        incr position
    }
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        incr start [lindex $lengths $chain]
        if {$position < $start || $chain == $chain_count - 1} {
            set ring_chain $chain
            break
        }
    }
}

# cut the curve into chains
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    set members {}
    if {$chain == $ring_chain} {
        set members [lmap entry $ring_flops {lindex $entry 1}]
        lappend members lockup
        incr count -[llength $ring_flops]
    }
    foreach entry [lrange $clk_flops $start [expr {$start + $count - 1}]] {
        lappend members [lindex $entry 1]
    }
    incr start $count
    lappend chains $members
}

# A chain must not end on the first stage of a synchronizer, which is moved one place up.
proc sync_first_stage {inst} {
    regexp {u_sync_\w+\.stages\[0\]} [string map {\\ {}} [$inst getName]]
}
set moved 0
set checked {}
foreach members $chains {
    set last [expr {[llength $members] - 1}]
    set position $last
    while {$position > 0 && [sync_first_stage [lindex $members $position]]} {
        incr position -1
    }
    if {$position != $last} {
        set keeper [lindex $members $position]
        set members [lreplace $members $position $position]
        lappend members $keeper
        incr moved
    }
    lappend checked $members
}
set chains $checked
puts "scan: $moved chains reordered to end off a synchronizer's first stage"

# reconnect an input pin to another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# remove buffers and ties left driving nothing
proc remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            return
        }
        set driver [$term getInst]
    }
    odb::dbNet_destroy $net
    if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        set inputs [lmap term [$driver getITerms] {
            expr {[$term isInputSignal] ? [$term getNet] : "NULL"}
        }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead $input
        }
    }
}

# place a new cell at a point, for legalization to settle
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitch scan_in, the flops' QN to the next SI, and the last QN to scan_out through its buffer
set chain 0
foreach members $chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $net
    }
    set previous ""
    foreach member $members {
        if {$member eq "lockup"} {
            # The latch is open while ring_clk is low, so a ring flop's new bit reaches the next
            # clk flop half a cycle later, which covers the skew between the two trees.
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$lockup findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$lockup findITerm Q] connect $net
            set location [$previous getLocation]
            place_at $lockup [lindex $location 0] [lindex $location 1]
            continue
        }
        move_pin [$member findITerm SI] $net
        set net [[$member findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$member getName]_qn"]
            [$member findITerm QN] connect $net
        }
        set previous $member
    }

    # The port's own buffer moves to its pin, and the tie it read is removed.
    set port_net [$out_term getNet]
    set driver ""
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set old_net [$input getNet]
        move_pin $input $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set old_net [expr {$driver eq "" ? "NULL" : $port_net}]
        set buffer [odb::dbInst_create $block $output_buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    set pin [lindex [$out_term getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    place_at $buffer [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    remove_dead $old_net
    incr chain
}

# trace the chains as stitched and list them
source [file join [file dirname [info script]] .. scripts scan_chains.tcl]
set traced [trace_scan_chains $block]
write_scan_chains $traced $::env(FLOW_DIR)/3_scan_chains
foreach entry $traced {
    if {[dict get $entry end] ne "scan_out\[[dict get $entry index]\]"} {
        error "scan: chain [dict get $entry index] ends at [dict get $entry end]"
    }
}
set lengths [lmap entry $traced {llength [dict get $entry flops]}]
puts [format "scan: %d chains of %d to %d flops, ring_clk flops lead chain %d behind a lockup latch" \
    [llength $traced] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $ring_chain]
