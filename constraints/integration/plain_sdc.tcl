# Plain SDC of one mode for chip integration

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh plain_sdc.tcl MODE.sdc NETLIST.v"
    exit 2
}
lassign $argv mode_file netlist_file
set mode [file rootname [file tail $mode_file]]
set constraints_dir [file normalize [file dirname $mode_file]]

# read the top module's ports from the netlist, bit by bit
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist
set ports {}
foreach {all direction range high low names} \
    [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);} $text] {
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$range eq ""} {
            lappend ports $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}
if {![llength $ports]} {
    puts stderr "plain_sdc: no ports in $netlist_file"
    exit 1
}

# port and clock objects stand as handles until a command writes them
set handles {}
proc handle {kind names} {
    set name "@[dict size $::handles]"
    dict set ::handles $name [list $kind $names]
    return $name
}

proc get_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched [lsearch -all -inline -glob $::ports $glob]
        if {![llength $matched]} {
            set matched [lsearch -all -inline -glob $::ports "$glob\\\[*\\\]"]
        }
        if {![llength $matched]} {
            error "get_ports: $pattern matches no port of the netlist"
        }
        lappend found {*}$matched
    }
    handle ports $found
}

proc get_clocks {names} {
    foreach name $names {
        if {$name ni $::clocks} {
            error "get_clocks: no clock $name"
        }
    }
    handle clocks $names
}

proc all_clocks {} { handle all_clocks {} }
proc all_inputs {} { handle all_inputs {} }
proc all_outputs {} { handle all_outputs {} }

# The block's port registers are the reference of every budget. Without the layout the
# reference pin has no meaning, so the delays count from the clock itself.
proc at_mean_arrival {clock} {
    list -clock $clock
}

# write one command with its handles spelled out
set out {}
proc word {value} {
    if {![dict exists $::handles $value]} {
        return $value
    }
    lassign [dict get $::handles $value] kind names
    switch $kind {
        ports {
            if {[llength $names] <= 4} {
                return "\[get_ports {$names}\]"
            }
            set lines {}
            for {set at 0} {$at < [llength $names]} {incr at 6} {
                lappend lines [join [lrange $names $at [expr {$at + 5}]]]
            }
            return "\[get_ports {[join $lines " \\\n    "]}\]"
        }
        clocks {
            return "\[get_clocks {$names}\]"
        }
        lib_cells {
            return "\[get_lib_cells {$names}\]"
        }
        default {
            return "\[$kind\]"
        }
    }
}
proc emit {command arguments} {
    lappend ::out [join [concat [list $command] [lmap value $arguments {word $value}]]]
}

set clocks {}
proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    lappend ::clocks $name
    emit create_clock $args
}
foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_input_delay
                 set_output_delay set_false_path set_max_delay set_min_delay set_clock_groups
                 set_timing_derate} {
    proc $command {args} "emit $command \$args"
}

# The derates are written as the block was signed off with them, since its Liberty views carry
# none. The register files that some of them name are cells of the hand-off netlist.
proc get_lib_cells {patterns} { handle lib_cells $patterns }

# Only the constraints' own files are read. The sign-off helper that they also source gives
# at_mean_arrival, which is replaced above.
rename source read_file
proc source {path} {
    set path [file normalize $path]
    if {[file dirname $path] ne $::constraints_dir} {
        puts stderr "plain_sdc: left out $path"
        return
    }
    uplevel #0 [list read_file $path]
}

# Evaluate the mode with the SDC commands above as writers, so that every number and condition
# comes from the project's own constraints.
source $mode_file

puts "# txsched $mode mode, plain SDC for chip integration"
puts ""
puts "set sdc_version 2.1"
puts "set_units -time ps -capacitance fF"
puts ""
puts "# Port delays count from the mean arrival of each clock at the block's own registers."
puts "# Ports are written bit by bit, as they stand in the netlist."
puts "# The timing derates are the block's sign-off derates, which its Liberty models do not carry."
puts "# Those on the register files apply where the chip times the block's netlist flat."
puts [join $out \n]
