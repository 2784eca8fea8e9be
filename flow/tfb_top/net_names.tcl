# NET NAMES
# insert_buffer gives a buffer and its output net the same name when both are asked for the same one, and a netlist
# can't hold a wire and an instance of one name. Such nets take the suffix _net.
proc rename_buffer_nets {} {
    set chip [ord::get_db_block]
    set renamed 0
    foreach net [$chip getNets] {
        set name [$net getName]
        if {[$chip findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    puts "names: $renamed nets renamed"
}

# NET PINS
# What a net's wires were routed to: each instance pin with its cell's master, place and orientation, and each port.
# The ECO sessions keep a net's wires only if this is unchanged. The first ECO round of the rebuilt top (run
# top_eco_11) stopped in detailed routing with DRT-0206 (a net not connected); its log was not kept, so the broken
# nets are not known. Reading the stage found two ways for a net to keep wires that no longer fit its pins: the
# shift-mode session compared pin names only (not the cell's master, place or orientation), and its changed nets
# were taken by names that the functional session may rename. Both sessions now use this signature.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {list port [$bterm getName]}]
    return [lsort $pins]
}
