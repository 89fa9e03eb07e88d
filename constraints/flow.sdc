# txsched layout constraints

source [file join [file dirname [info script]] func.sdc]

# Layout leaves scan_en free, so that scan_en gets a buffer tree and the shift paths get hold
# repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in test, where both clocks run at 200 MHz, so its tree is left out of
# setup repair here. Its hold checks stay.
set_false_path -setup -from [get_ports scan_en]

# Shift mode times hold between the two clocks, which run in phase there, and func mode does not.
# Their edges at time 0 line up with the func periods as well, so hold between them is repaired
# here, and the shift paths between the clocks get the same hold repair as those within one.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The lockup latch of the ring_clk chain launches on the fall of ring_clk, half a shift cycle ahead of the
# clk flop that takes its bit. The func periods put a clk edge next to that fall, which is not a
# shift path, so the latch's hold is left to shift mode.
set_false_path -hold -fall_from [get_clocks ring_clk] -to [get_clocks clk]
