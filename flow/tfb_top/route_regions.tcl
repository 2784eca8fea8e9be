# GLOBAL ROUTING CAPACITY ABOVE THE PARTITIONS
# The partitions' write-data outputs leave their north edges, and the buffers that repair puts beside those pins
# stand in the strip right above them. With the stock layer adjustments the strip overflowed by up to 8 wires a
# gcell over x = 1,500 to 2,300 um, 199 in all, mostly on Metal4 (run top_route_13). The strip keeps the full
# capacity of Metal2 to Metal5 for global routing; the rest of the die keeps the adjustments of flow/tfb_top/setup.tcl.
proc adjust_partition_strip {} {
    set chip [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set link_top 0
    foreach inst [$chip getInsts] {
        if {[[$inst getMaster] getName] eq "tfb_link"} {
            set link_top [expr {max($link_top, [[$inst getBBox] yMax])}]
        }
    }
    if {!$link_top} {
        error "route: no tfb_link instance"
    }
    set die [$chip getDieArea]
    set region [list 0 [expr {$link_top / double($micron) - 10.0}] [expr {[$die xMax] / double($micron)}] \
        [expr {$link_top / double($micron) + 80.0}]]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
    }
    puts "route: full capacity in [format {%.1f %.1f %.1f %.1f} {*}$region] um"
}
