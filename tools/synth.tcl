# txsched synthesis

set_thread_count $::env(THREADS)

# read slow-corner cells, register files last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}

# Plain flops map to DFFHQNx*, whose scan twin SDFHx* has the same pins and polarity. DFFHQx4 and
# the falling-edge flops have no twin, and the fractional sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# keep every register under its source name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit is built apart against the clock. Built flat, one path that misses by far relaxes the
# whole clock (FLOW-042), and the banks' 49-bit sums then come out as ripple adders.
set_keep_hierarchy -ports txsched_bank txsched_arb txsched_enq txsched_rate txsched_grant txsched_ring txsched_bist

# top-level parameters given on make's command line, such as BANKS=4
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        read_rtl -parameter $parameter
    }
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC)

# The port budgets count from the mean clock arrival at the registers, so the tree's latency is
# set to zero here. Otherwise the estimate charges the whole tree to every port path.
set_clock_latency 0 [all_clocks]

# keep the clock gates of the wrappers, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

set out $::env(SYNTH_DIR)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_estimate -path_count 30
report_cell_usage -flat
write_netlist -flat $out/txsched.v
write_register_record -flat $out/registers.tsv
