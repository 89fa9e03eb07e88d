# txsched floorplan

# read the synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design txsched

# swap flops for scan twins before sizing the core
source [file join [file dirname [info script]] scan.tcl]

# sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was fixed at RTL freeze: 18,581 um2 of cells and 11,798 um2 of macros at 62%
# utilization and 1.4:1 give 693 rows of 4,851 sites.
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set rows 693
set sites 4851
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height $rows [expr {100 * $utilization}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# timing views and constraints
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
run_hook constraints

# find the macros by master and name
set conn_macros {}
set group_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeregfile_128x64"
        && [regexp {u_bank\D*?(\d+)|(\d+)\D*?u_bank} $name -> bank_after bank_before]
        && [regexp {u_conn_([ab])([0-3])} $name -> column row]} {
        lappend conn_macros [list [$inst getName] "$bank_after$bank_before" $column $row]
    } elseif {$master eq "fakeregfile_64x64"
        && [regexp {u_arb.*u_group_([htq])([0-3])} $name -> column port]} {
        lappend group_macros [list [$inst getName] $column $port]
    }
}
if {[llength $conn_macros] != 32 || [llength $group_macros] != 12} {
    error "floorplan: found [llength $conn_macros] connection and [llength $group_macros] group macros, expected 32 and 12"
}

# M5 tracks and the register files' pin columns, in database units
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
proc pin_column {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

# Macros are placed on the site grid and on whole rows, and each is then moved up to seven sites
# outwards, away from its back-to-back neighbour, so that its M4 pin column lies midway between
# two M5 tracks. Where a track crosses the column, the router drops access vias into the pins,
# and their M4 pads come within 40 nm of the ends of the macro's own supply rails. Eight sites
# cover every offset of the 54 nm sites against the 48 nm tracks.
proc place_on_grid {name x y orient} {
    set site [expr {round($::site_width * $::dbu)}]
    set x [expr {round($::core_margin * $::dbu) + round(($x - $::core_margin) / $::site_width) * $site}]
    set y [expr {$::core_margin + floor(($y - $::core_margin) / $::row_height + 1e-6) * $::row_height}]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set column [pin_column $master]
    set step -$site
    if {$orient eq "MY"} {
        set column [expr {[$master getWidth] - $column}]
        set step $site
    }
    set best_x $x
    set best_error $::m5_pitch
    for {set shift 0} {$shift < 8} {incr shift} {
        set candidate [expr {$x + $shift * $step}]
        set error [expr {abs(($candidate + $column - $::m5_origin) % $::m5_pitch - $::m5_pitch / 2)}]
        if {$error < $best_error} {
            set best_x $candidate
            set best_error $error
        }
    }
    place_macro -macro_name $name -location [list [expr {double($best_x) / $::dbu}] $y] -orientation $orient
}
proc grid_width {width} {
    expr {(ceil($width / $::site_width - 1e-6) + 1) * $::site_width}
}

# The first half of the banks stands along the north edge and the second half along the south
# edge. Each bank is a row of back-to-back pairs (b0 a0, a1 b1, b2 a2, a3 b3). Column A pins face
# the channels inside a pair's neighbours and column B pins face the channels between banks.
set conn_width [grid_width 8.36]
set conn_height 33.6
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set banks [llength [lsort -unique [lmap macro $conn_macros {lindex $macro 1}]]]
set banks_per_edge [expr {$banks / 2}]
set bank_slots [expr {32 / $banks}]
set bank_pairs [expr {$bank_slots / 2}]
set bank_width [expr {$core_width / $banks_per_edge}]
set bank_gap [expr {$bank_width - $bank_slots * $conn_width}]
puts "floorplan: $banks banks, $bank_slots connection macros each"
foreach macro $conn_macros {
    lassign $macro name bank column row
    set slot [expr {2 * $row + (($column eq "a") == ($row % 2 == 0))}]
    set x [expr {$core_left + ($bank % $banks_per_edge) * $bank_width + $bank_gap / (2 * $bank_pairs)
        + $slot * $conn_width + ($slot / 2) * $bank_gap / $bank_pairs}]
    if {$bank < $banks_per_edge} {
        set y [expr {$core_top - $conn_height}]
    } else {
        set y $core_bottom
    }
    place_on_grid $name $x $y [expr {$slot % 2 ? "MY" : "R0"}]
}

# The group macros sit just west of the centre in two rows (ports 0 and 1 above, 2 and 3
# below), as three back-to-back pairs per row.
set group_width [grid_width 8.36]
set group_height 28.0
set group_channel 8.0
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]
set group_right [expr {$centre_x - 4.0}]
set group_left [expr {$group_right - 6 * $group_width - 2 * $group_channel}]
foreach macro $group_macros {
    lassign $macro name column port
    set slot [expr {3 * ($port % 2) + [lsearch {h t q} $column]}]
    set x [expr {$group_left + $slot * $group_width + ($slot / 2) * $group_channel}]
    if {$port < 2} {
        set y [expr {$centre_y + 2.0}]
    } else {
        set y [expr {$centre_y - 2.0 - $group_height}]
    }
    place_on_grid $name $x $y [expr {$slot % 2 ? "MY" : "R0"}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows are cut around the macros with a keep-out. The channels between macros keep their rows, so
# that bank logic can stand beside its macro pins, and only slivers under 4 um are dropped.
set macro_halo_x 2.16
set macro_halo_y 1.08
set row_min_width 4.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y \
    -row_min_width $row_min_width

# Each register-file clock gate stands beside its own macro's clock pin, on the pin side and
# outside the halo, where the clock tree stage hangs it on its register's branch.
source [file join [file dirname [info script]] macro_gates.tcl]
place_macro_gates $macro_halo_x $macro_halo_y

# list port names by pattern, in bus order
proc ports_matching {patterns} {
    set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
    set found {}
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name]} {
                lappend found $name
            }
        }
    }
    return $found
}

# Port registers stand between the two macro bands, so the side pins stay there too.
set band_bottom [expr {$core_bottom + $conn_height + $macro_halo_y + 1.0}]
set band_top [expr {$core_top - $conn_height - $macro_halo_y - 1.0}]

# East pins stand in a fixed order, north to south, each beside its register.
set east_pins [ports_matching {credit_valid* credit_count* credit_ready credit_init grant_valid grant_data* head_valid head_data* head_ready}]
set east_span [expr {min($band_top - $band_bottom - 4.0, 1.0 * [llength $east_pins])}]
set east_pitch [expr {$east_span / ([llength $east_pins] - 1)}]
set east_top [expr {$centre_y + $east_span / 2}]
set east_order [open $::env(FLOW_DIR)/east_pins.txt w]
set index 0
foreach port $east_pins {
    set y [expr {$east_top - $index * $east_pitch}]
    place_pin -pin_name $port -layer M4 -location [list $die_width $y] -force_to_die_boundary
    puts $east_order [format "%-18s %8.3f" $port $y]
    incr index
}
close $east_order

# West pins face the enqueue and rate units, south pins gather in the middle of the south edge
# with the clocks and resets at its centre.
set south_span 90.0
set_io_pin_constraint -pin_names [ports_matching {db_* cc_*}] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [ports_matching {clk rst_n ring_clk ring_rst_n}] \
    -region bottom:[expr {$centre_x - 4.0}]-[expr {$centre_x + 4.0}]
set_io_pin_constraint -pin_names [ports_matching {ring_in* ring_out* scan_* bist_*}] \
    -region bottom:[expr {$centre_x - $south_span / 2}]-[expr {$centre_x + $south_span / 2}]

# Close the south edge under the macros to pins. A pin there reaches its channel only by wires
# along the die edge beneath the macro, which crowded that strip past its tracks.
set pin_excludes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < ($core_bottom + 1.0) * $dbu} {
        lappend pin_excludes -exclude [format "bottom:%.3f-%.3f" \
            [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box xMax] / double($dbu) + 1.0}]]
    }
}
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_excludes

# list the registers on the ports' paths, with the buffers and inverters between them and the pins
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach name [ports_matching $patterns] {
        set nets [list [[$block findBTerm $name] getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match {SDFH*} $master] || [string match {DFF*} $master]} {
                        lappend found $inst
                    } elseif {[regexp {^(INV|BUF|CKINV)} $master] && [llength [$net getITerms]] <= 2} {
                        lappend found $inst
                        foreach other [$inst getITerms] {
                            set other_net [$other getNet]
                            if {$other_net ne "NULL" && $other_net ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                                lappend next $other_net
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

# hold a set of cells inside a box, in microns
proc fence {name cells left bottom right top} {
    if {[llength $cells] == 0} {
        puts "floorplan: $name has no registers at its pins"
        return
    }
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
    puts "floorplan: $name holds [llength $cells] cells"
}

# The east interface leaves about 290 ps inside the block, so its registers stand in a strip
# beside their pins. West registers get a strip too, and the resets, ring and BIST pins a box
# above the middle of the south macro band.
set strip_width 3.0
set core_right [expr {$core_left + $core_width}]
fence east_ports [port_registers {credit_* grant_* head_*}] \
    [expr {$core_right - $strip_width}] $band_bottom $core_right $band_top
fence west_ports [port_registers {db_* cc_*}] \
    $core_left $band_bottom [expr {$core_left + $strip_width}] $band_top
set south_cells [port_registers {ring_in* ring_out* bist_*}]
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend south_cells $inst
    }
}
fence south_ports $south_cells [expr {$centre_x - 20.0}] $band_bottom \
    [expr {$centre_x + 20.0}] [expr {$band_bottom + 6.0}]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
