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
