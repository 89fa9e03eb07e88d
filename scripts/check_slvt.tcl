# SLVT share check

source [file join [file dirname [info script]] read_layout.tcl]

set limit 35.0

# count standard cells by threshold flavour, taps, fill and macros left out
set counts {R 0 L 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL  slvt: no standard cells in $layout"
    exit 1
}

# report and judge
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %d cells, SLVT %d, LVT %d, RVT %d, other %d" $total \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other]]
if {$share > $limit} {
    puts [format "FAIL  slvt: %.2f%% of the standard cells, above %.0f%%" $share $limit]
    exit 1
}
puts [format "pass  slvt: %.2f%% of the standard cells, at most %.0f%%" $share $limit]
