# Register-file clock pins of a layout: arrival and slew at SS and FF, one line a pin
#
# MACRO_CLOCKS_DB is a database after the clock tree, MACRO_CLOCKS_OUT the table to write, and
# MACRO_CLOCKS_PARASITICS either "placement" (estimated wires, as the clock-tree stage times them)
# or "extracted". MACRO_CLOCKS_REFERENCE, where set, is a table of the same form to compare with.

read_db $::env(MACRO_CLOCKS_DB)
# MACRO_CLOCKS_TYPICAL=1 times one corner from SLOW_LIBS, which the make target then points at
# the TT views: both the "ss" and "ff" columns are TT, latest and earliest.
if {[info exists ::env(MACRO_CLOCKS_TYPICAL)] && $::env(MACRO_CLOCKS_TYPICAL) eq "1"} {
    set timing_corners slow
} else {
    set timing_corners {slow fast}
}
set flow [file join [file dirname [info script]] .. flow]
source [file join $flow setup.tcl]
source [file join $flow macro_gates.tcl]
source [file join $flow macro_clocks.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]
if {$::env(MACRO_CLOCKS_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
set reference [expr {[info exists ::env(MACRO_CLOCKS_REFERENCE)] ? $::env(MACRO_CLOCKS_REFERENCE) : ""}]
report_macro_clocks $::env(MACRO_CLOCKS_OUT) $reference
