# txsched layout setup

set platform $::env(PLATFORM_DIR)

# timing views: the slow corner, and the fast one too where a stage sets timing_corners
if {![info exists timing_corners]} {
    set timing_corners slow
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# wire parasitics
source $platform/setRC.tcl

# Clock wires are estimated on M5, where the tree is routed, in place of the kit's 51 ohm/um.
set_wire_rc -clock -layer M5

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# Hold repair alone may use the delay cells, which other repairs would take for buffers. Each
# register-file input needs about 50 ps of hold, and buffers alone took twice the cells.
proc repair_hold {} {
    set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0
    set_dont_use $delay_cells
}

# fill cells of every threshold flavour, since rows take the flavour of their cells
set fill_cells {}
foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# source the layout tool's own hook for a step, where it has one
proc run_hook {step} {
    set hook [file join $::env(FLOW_HOOKS) $step.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
