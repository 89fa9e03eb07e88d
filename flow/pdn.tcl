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
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.8 -pitch 7.2 -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# via stacks from the M9 straps to the macros' M4 rails
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M9}

pdngen
