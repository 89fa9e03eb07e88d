# txsched scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# swap plain flops for scan twins
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set pins {}
    foreach term {CLK D QN} {
        lappend pins $term [[$inst findITerm $term] getNet]
    }
    set orient [$inst getOrient]

    # odb refuses swapMaster across pin counts, so the twin is a new instance under the old name.
    odb::dbInst_destroy $inst
    set twin_inst [odb::dbInst_create $block $twin $name]
    foreach {term net} $pins {
        [$twin_inst findITerm $term] connect $net
    }
    [$twin_inst findITerm SE] connect $scan_enable

    # Each scan input reads its own flop until the chains are stitched.
    [$twin_inst findITerm SI] connect [dict get $pins QN]
    incr swapped
}
puts "scan: $swapped flops swapped for scan twins"
