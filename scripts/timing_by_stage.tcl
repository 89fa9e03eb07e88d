# txsched placed timing by pipeline stage

read_db $::env(FLOW_DIR)/3_place.odb
source flow/setup.tcl
read_sdc $::env(SDC_FILE)
run_hook constraints
estimate_parasitics -placement

# Paths are classed by their ends, first match wins: the reset inputs, the ring crossing, the east
# and west interfaces, then the visit stage. A register vN_name holds the data that stage VN works
# on, so a path from vN_name or from a macro read in VN belongs to VN, and a path into vN_name from
# elsewhere to the stage before.
proc path_class {start end start_clock end_clock} {
    if {$start in {rst_n ring_rst_n}} {
        return "reset inputs"
    }
    if {$start_clock ne $end_clock} {
        return "ring crossing"
    }
    if {[regexp {^(credit_|grant_|head_)} $start] || [regexp {^(credit_|grant_|head_)} $end]} {
        return "east interface"
    }
    if {[regexp {^(db_|cc_)} $start] || [regexp {^(db_|cc_)} $end]} {
        return "west interface"
    }
    set stage_word {(?:^|[._/])v([0-6])_}
    if {[regexp $stage_word $start -> stage]} {
        return "V$stage"
    }
    if {[regexp {u_conn_[ab]\d[./]u_macro} $start]} {
        return "V2"
    }
    if {[regexp {u_group_[htq]\d[./]u_macro} $start]} {
        return "V1"
    }
    if {[regexp $stage_word $end -> stage] && $stage > 0} {
        return "V[expr {$stage - 1}]"
    }
    if {[regexp {u_macro} $end]} {
        return "macro inputs"
    }
    return "other"
}

# collect the worst path of each endpoint
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set classes {}
foreach path $paths {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set start_clock [expr {[$path startpoint_clock] eq "NULL" ? "" : [get_name [$path startpoint_clock]]}]
    set end_clock [expr {[$path endpoint_clock] eq "NULL" ? "" : [get_name [$path endpoint_clock]]}]
    set class [path_class $start $end $start_clock $end_clock]
    set slack [$path slack]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 failing 0 tns 0.0 worst $slack from $start to $end]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
}

# print the table, worst class first
set report [open $::env(FLOW_DIR)/timing_by_stage.txt w]
puts $report [format "%-16s %9s %8s %9s %12s  %s" class endpoints failing "WNS ps" "TNS ps" "worst path"]
foreach class [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[dict get $classes $a worst] < [dict get $classes $b worst] ? -1 : 1}
}}} [dict keys $classes]] {
    dict with classes $class {
        puts $report [format "%-16s %9d %8d %9.1f %12.1f  %s -> %s" $class $count $failing \
            [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $from $to]
    }
}
close $report
puts "timing: [dict size $classes] classes written to $::env(FLOW_DIR)/timing_by_stage.txt"
