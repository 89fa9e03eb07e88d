# txsched layout setup

set platform $::env(PLATFORM_DIR)

# timing views, slow corner
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# wire parasitics
source $platform/setRC.tcl

# Clock wires are estimated on M5, where the tree is routed, in place of the kit's 51 ohm/um.
set_wire_rc -clock -layer M5

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# source the layout tool's own hook for a step, where it has one
proc run_hook {step} {
    set hook [file join $::env(FLOW_HOOKS) $step.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
