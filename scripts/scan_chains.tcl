# txsched scan chain listing

# Follow each scan_in port through buffers, inverters and lockup latches to scan flops' SI pins
# and on from their QN, until a scan_out port. Each chain is a dict: index, flops, inversions,
# latches, first, last and end (the port reached, or an error text).
proc trace_scan_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set flops {}
        set inversions 0
        set latches 0
        set end ""
        set seen {}
        set net [$bterm getNet]
        while {$end eq ""} {
            set next ""
            set reached {}
            set pending [list $net]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
                    continue
                }
                dict set seen [$net getId] 1
                foreach port [$net getBTerms] {
                    if {[string match scan_out* [$port getName]]} {
                        lappend reached [list port [$port getName]]
                    }
                }
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} {
                        continue
                    }
                    set inst [$term getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$term getMTerm] getName]
                    if {[string match SDF* $master] && $pin eq "SI"} {
                        lappend reached [list flop $inst]
                    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                        if {[string match *INV* $master]} {
                            incr inversions
                        }
                        lappend pending [[$inst findITerm Y] getNet]
                    } elseif {[string match DLL* $master] && $pin eq "D"} {
                        incr latches
                        lappend pending [[$inst findITerm Q] getNet]
                    }
                }
            }
            if {[llength $reached] != 1} {
                set end "[llength $reached] branches after [llength $flops] flops"
                break
            }
            lassign [lindex $reached 0] kind target
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {[llength $flops] > [llength [$block getInsts]]} {
                set end "a loop"
                break
            }
            lappend flops $target
            incr inversions
            set net [[$target findITerm QN] getNet]
        }
        lappend chains [dict create index $index flops $flops inversions $inversions latches $latches \
            first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] \
            last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}] end $end]
    }
    lsort -integer -index 1 $chains
}

# Write the chain list (STEM.tsv) and the summary that the shift bench reads (STEM.txt: chain,
# flops, 1 where scan_out is the complement of the bit shifted in).
proc write_scan_chains {chains stem} {
    set list_file [open $stem.tsv w]
    set summary_file [open $stem.txt w]
    puts $list_file "chain\tflops\tinverted\tlatches\tfirst\tlast\tend"
    foreach chain $chains {
        set flops [llength [dict get $chain flops]]
        if {$flops == 0} {
            continue
        }
        set inverted [expr {[dict get $chain inversions] % 2}]
        puts $list_file [join [list [dict get $chain index] $flops $inverted [dict get $chain latches] \
            [string map {\\ {}} [dict get $chain first]] [string map {\\ {}} [dict get $chain last]] \
            [dict get $chain end]] "\t"]
        puts $summary_file "[dict get $chain index] $flops $inverted"
    }
    close $list_file
    close $summary_file
}
