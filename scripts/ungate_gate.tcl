# A bad input for the gate-depth check: one register-file clock gate taken off its tree net and
# hung on the output of a clock gate of the logic, as a trial of the clock-tree stage once did. Reads
# CHECK_DB, writes BAD_DB.

read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow macro_gates.tcl]
set block [ord::get_db_block]
set macro_gates [lmap entry [macro_clock_gates] {lindex $entry 0}]
set gate [lindex $macro_gates 0]
set target ""
foreach inst [$block getInsts] {
    if {$inst ni $macro_gates && [string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            set target $net
            break
        }
    }
}
if {$target eq ""} {
    error "ungate: no other clock gate with an output net"
}
set clock_pin [$gate findITerm CLK]
$clock_pin disconnect
$clock_pin connect $target
puts "ungate: [$gate getName] hung on [$target getName]"
write_db $::env(BAD_DB)
