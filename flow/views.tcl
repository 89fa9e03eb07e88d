# txsched hand-off views

read_db $::env(VIEWS_DB)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set view $::env(VIEW)
set block [ord::get_db_block]

if {$view eq "layout"} {
    # Give the supply pins the ring's M8 metal as well. The grid makes its pins on M9 alone, and
    # the M8 ring would otherwise reach the abstract as an obstruction. The via stacks' M8 pads
    # stay out of the pins.
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set added 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr added
            }
        }
        puts "views: $name gets $added M8 pin shapes"
    }

    # write the abstract, the netlist without supplies or fill, and the east pin order
    write_abstract_lef $out/txsched.lef
    write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $out/txsched.v
    source [file join [file dirname [info script]] .. scripts east_pins.tcl]
    write_east_pins $block $out/east_pins.txt
    puts "views: abstract, netlist and east pins of [llength [$block getBTerms]] ports written"
    exit
}

# cells of this corner alone, so that no other corner's delays reach the model
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# constraints as in the final stage, from the copy without driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set hook [file join $::env(FLOW_HOOKS) constraints.tcl]
if {[file exists $hook]} {
    source $hook
}
set_propagated_clock [all_clocks]

# extract the routed wires and time on the SPEF that is handed off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/txsched_$view.spef
read_spef $out/txsched_$view.spef

write_timing_model -library_name txsched_$view -cell_name txsched $out/txsched_$view.lib

# Note the mean clock arrival at the registers, which every port budget counts from, and the
# ports whose paths reach a register file. Those macros have a typical view only.
set notes [open $out/notes_$view.txt w]
foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock]
    puts $notes [format "mean arrival %s %s %.1f ps" $view $clock $mean]
    puts [format "views: %s mean arrival at the registers %.1f ps" $clock $mean]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macro_cells [get_cells $macros]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set estimates {}
set searches [list [list -from [all_inputs] -to $macro_inputs] [list -from $macro_cells -to [all_outputs]]]
foreach search $searches kind {"setup and hold" "clock to output"} {
    set ends [find_timing_paths {*}$search -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach end $ends {
        set point [get_property $end [expr {$kind eq "setup and hold" ? "startpoint" : "endpoint"}]]
        set name [get_full_name $point]
        if {[llength [get_ports -quiet $name]] && "$kind of $name" ni $estimates} {
            lappend estimates "$kind of $name"
        }
    }
}

# The model's minimum period is that of the worst register to register path of each clock.
proc port_or_cell {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return ""
    }
    get_full_name [get_cells -of_objects $pin]
}
foreach clock {clk ring_clk} {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set cells [lmap side {startpoint endpoint} {port_or_cell [get_property $end $side]}]
        if {"" in $cells} {
            continue
        }
        if {[lindex $cells 0] in $macros || [lindex $cells 1] in $macros} {
            lappend estimates "minimum period of $clock"
        }
        break
    }
}

foreach estimate [lsort $estimates] {
    puts $notes "estimate $view $estimate"
}
close $notes
puts "views: [llength $macros] register files, model arcs that rest on them: [llength $estimates]"

# worst slack through the east ports, to set beside the model's arcs
foreach group {credit_* grant_* head_*} {
    foreach delay {max min} {
        set path [find_timing_paths -through [get_ports $group] -path_delay $delay]
        puts [format "views: %s %s %s slack %.1f ps" $view $group $delay [get_property $path slack]]
    }
}
