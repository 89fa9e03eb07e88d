# Netlist of a layout for simulation

source [file join [file dirname [info script]] read_layout.tcl]

write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [$block getInsts]] instances from $layout in $::env(NETLIST_OUT)"
