# Register-file clock gates on the clock tree of a routed layout
#
# Each of the 88 gates must take its clock from a net that the clk port drives through buffers
# alone (behind no other clock gate), one buffer stage above the clock pin of the register whose
# branch the clock-tree stage chose for it, so that its macro takes the same edge as that
# register in a simulation without cell delays. Reads CHECK_DB; exits 1 on any failure.

read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow macro_gates.tcl]
set block [ord::get_db_block]
set failures 0

# buffer stages from the clk port to a net; -1 where any other cell drives on the way
proc buffer_depth {net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set depth 0
    while {$net ne $port_net} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return -1
        }
        incr depth
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || $depth > 64} {
            return -1
        }
    }
    return $depth
}

set gates [macro_clock_gates]
set depths [dict create]
set bad {}
foreach entry $gates {
    lassign $entry gate macro pin
    set name "[$macro getName]/$pin"
    if {$gate eq "NONE"} {
        lappend bad "$name has no clock gate"
        continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        lappend bad "[$gate getName] has no clock"
        continue
    }
    set depth [buffer_depth $clock_net]
    if {$depth < 0} {
        lappend bad "[$gate getName] on [$clock_net getName], which another cell than a buffer drives"
        continue
    }
    set property [odb::dbStringProperty_find $gate nearest_register]
    if {$property eq "NULL"} {
        lappend bad "[$gate getName] names no register"
        continue
    }
    set register [$block findInst [$property getValue]]
    if {$register eq "NULL"} {
        lappend bad "[$gate getName] names [$property getValue], which is not in the layout"
        continue
    }
    set register_depth [buffer_depth [[$register findITerm CLK] getNet]]
    if {$register_depth != $depth + 1} {
        lappend bad "[$gate getName] at $depth buffer stages, its register [$register getName] at $register_depth"
        continue
    }
    dict incr depths $depth
}
set counts [join [lmap depth [lsort -integer [dict keys $depths]] {format "%d at %d stages" [dict get $depths $depth] $depth}] ", "]
foreach line [lrange $bad 0 9] {
    puts "FAIL  gate: [string map {\\ {}} $line]"
}
if {[llength $gates] != 88} {
    lappend bad "[llength $gates] register-file clock pins found, 88 expected"
    puts "FAIL  gate: [lindex $bad end]"
}
set ok [expr {[llength $bad] == 0}]
puts [format "%s  register-file clock gates on the tree: %d of %d one buffer stage above their register, behind no other clock gate (%s)" \
    [expr {$ok ? "pass" : "FAIL"}] [expr {[llength $gates] - [llength $bad]}] [llength $gates] $counts]
if {!$ok} {
    exit 1
}
