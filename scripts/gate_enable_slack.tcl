# Setup and hold slack at the enable pin of every register-file clock gate, on the routed wires,
# the latest arrival against the slow corner and the earliest against the fast one.
# GATE_SLACK_DB is a routed database; prints one line a gate and the worst of each.

read_db $::env(GATE_SLACK_DB)
set timing_corners {slow fast}
set flow [file join [file dirname [info script]] .. flow]
source [file join $flow setup.tcl]
source [file join $flow macro_gates.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
run_hook constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
set worst_setup ""
set worst_hold ""
set count 0
foreach entry [macro_clock_gates] {
    lassign $entry gate macro pin
    if {$gate eq "NONE"} {
        error "gate slack: [$macro getName]/$pin has no clock gate"
    }
    set enable [get_pins "[$gate getName]/ENA"]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    puts [format "gate slack: %s setup %.1f ps hold %.1f ps" [$gate getName] $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
    incr count
}
puts [format "gate slack: %d gate enables, worst setup %.1f ps, worst hold %.1f ps" $count $worst_setup $worst_hold]
