# Layout loader for the own checks

# read a database, or a DEF over the kit's LEFs
set layout $::env(LAYOUT_FILE)
if {![file exists $layout]} {
    puts "FAIL  layout: $layout does not exist"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  layout: no block in $layout"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
