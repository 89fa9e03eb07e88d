# East pin order

# Write every pin on the east edge, north to south, with its direction, layer and centre.
proc write_east_pins {block file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set east [[$block getDieArea] xMax]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] == $east} {
                    lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] \
                        [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            }
        }
    }
    set order [open $file w]
    puts $order "# txsched east pins, north to south: name, direction, layer, centre y in um"
    foreach pin [lsort -real -decreasing -index 3 $pins] {
        puts $order [format "%-18s %-7s %-4s %8.3f" {*}$pin]
    }
    close $order
    puts "views: [llength $pins] east pins in $file"
}
