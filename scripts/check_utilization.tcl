# Core utilization check

source [file join [file dirname [info script]] read_layout.tcl]

# The core is sized so that the synthesized cells and the macros fill 62% of it. Later
# stages only add cells, so a figure under 61.5% means an outline that no longer follows
# the netlist. Global placement spreads to a density of 0.70, and a layout above that
# leaves the repair, clock tree and hold buffers no room the placer can give them.
set lowest 61.5
set highest 70.0

# sum the areas by kind
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    switch -glob -- [$master getType] {
        BLOCK* {set kind macros}
        CORE_WELLTAP {set kind taps}
        CORE_SPACER {set kind fill}
        ENDCAP* {set kind taps}
        default {set kind cells}
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    puts "FAIL  utilization: $unplaced instances are not placed in $layout"
    exit 1
}

# core area from the rows' outline
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    puts "FAIL  utilization: $layout has no core rows"
    exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# report and judge
puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2 (left out), core %.2f x %.2f um = %.1f um2" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
if {$utilization < $lowest || $utilization > $highest} {
    puts [format "FAIL  utilization: %.2f%%, outside %.1f%% to %.1f%%" $utilization $lowest $highest]
    exit 1
}
puts [format "pass  utilization: %.2f%%, within %.1f%% to %.1f%%" $utilization $lowest $highest]
