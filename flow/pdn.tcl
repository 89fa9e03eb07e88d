# txsched power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M9 straps and the M8/M9 ring
# M9 straps alternate every 3.6 um, so that any 8.36 um macro has at least two of them over it.
# M8 carries only the ring: M8 straps lie along the rails and block their stacks to M9 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths {0.4 0.4} -spacings {0.12 0.12} -core_offsets {0.1 0.1}
# The straps are 0.6 um wide: a via stack takes the strap's width on every layer below it, and
# M7 allows no wider shape across its direction (640 nm).
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 3.0 -pitch 7.2 -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# A cut pitch of 98 nm keeps the stacks' V6 cuts 45 nm apart, which the generated 66 nm pitch
# breaks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.098 0.098}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# via stacks from the M9 straps to the macros' M4 rails
# The grid has no halo: with one, a strap over a macro's back edge lay in its neighbour's halo and
# got no stack. Fixed vias give every stack eight V5 cuts, where the generated M5-M6 rule allows
# one, and that cut alone cost about 6 mV at each group macro. A cut pitch of 98 nm keeps V6 and V8
# apart by their 45 and 57 nm rules.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid macros -layers {M4 M9} -fixed_vias {VIA56} -cut_pitch {0.098 0.098}

# Keep M5 clear from 48 to 200 nm inside each macro's pin edge, over the ends of its supply rails.
# Router access vias there put their M4 pads against the rail ends and the M4 obstruction, and
# via stacks there leave the pins' wires short of the 72 nm spacing to wide metal.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set keepout_start [expr {round(0.048 * $dbu)}]
set keepout_end [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set left [expr {[$box xMax] - $keepout_end}]
            set right [expr {[$box xMax] - $keepout_start}]
        } else {
            set left [expr {[$box xMin] + $keepout_start}]
            set right [expr {[$box xMin] + $keepout_end}]
        }
        odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
    }
}

pdngen
