# A bad input for the layout check: one register-file clock gate moved 20 um away from its
# macro's clock pin, onto the macro's back side. Reads CHECK_DB, writes BAD_DB.

read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow macro_gates.tcl]
set entry [lindex [macro_clock_gates] 0]
lassign $entry gate macro pin
set box [$macro getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {20 * $dbu}]
if {[macro_pin_side $macro] eq "left"} {
    set x [expr {[$box xMax] + $offset}]
} else {
    set x [expr {[$box xMin] - $offset}]
}
$gate setPlacementStatus PLACED
$gate setLocation $x [lindex [$gate getLocation] 1]
puts "misplace: [$gate getName] moved to x [expr {$x / double($dbu)}] um, beside the back of [$macro getName]"
write_db $::env(BAD_DB)
