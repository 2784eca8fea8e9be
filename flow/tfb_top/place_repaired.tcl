set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# HELD REGISTERS
# The write-port registers and buffers, the SRAM data registers, delay cells and read buffers of
# flow/tfb_top/place_pre.tcl were held in place for global placement, and the channels' partial blockages served it
# alone. From here on the legalizer may move every cell.
foreach name [concat $::write_port_registers $::sram_data_registers $::sram_read_buffers $::sram_hold_delays \
        $::output_port_cells] {
    [$chip findInst $name] setPlacementStatus PLACED
}
foreach blockage $::channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# BUFFER TREES OF THE WRITE-PORT ENABLES
# Nets of a write port over the fanout limit (found in flow/tfb_top/place_pre.tcl), such as the page and frame pushes
# decoded from wr_last, lose the repair's buffers and get a tree by location instead. The loads are split in halves
# across the longer side of their box until eight or fewer remain, a buf_4 stands at the middle of each group, and the
# buffers are grouped the same way, under buf_8, up to the driver.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set points [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $x $y $iterm
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

proc repair_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $::cells_before_repair [$inst getName]]
                && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found [$inst getName] {*}[repair_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

set tree_buffers 0
set tree_nets 0
foreach name $::link_enable_nets {
    set net [$chip findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set buffers [repair_buffers $net]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set loads [lmap iterm [[$driver getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
        continue
    }
    incr tree_nets
    set cell sg13g2_buf_4
    while {[llength $loads] > 8} {
        set next {}
        foreach group [split_loads $loads 8] {
            set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
            set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($micron)}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($micron)}]
            incr tree_buffers
            insert_buffer -load_pins [lmap iterm $group {$iterm getName}] -buffer_cell $cell -location [list $x $y] \
                -buffer_name enable_buffer_$tree_buffers -net_name enable_net_$tree_buffers
            set buffer [[net_driver [[lindex $group 0] getNet]] getInst]
            lappend next [$buffer findITerm A]
        }
        set loads $next
        set cell sg13g2_buf_8
    }
}
puts "place: $tree_nets write-port enables with $tree_buffers buffers by location"

# SCAN LOADS OF THE SRAM WRITE DATA
# Scan stitching by location hangs the next flop of a chain on each write-data register, and that flop can stand on
# the far side of the macro: the register's drive-1 output then took up to 1.2 ns of slew at the SRAM pin on the
# global routes (run top_place_11). Where a scan load stands more than scan_load_reach from its register, the chain
# gets a buffer of its own beside the register, so that the register drives only its pin's hold delay and that
# buffer.
set scan_load_reach 40.0
set scan_buffers 0
foreach name $::sram_data_registers {
    set register [$chip findInst $name]
    set net [[$register findITerm Q] getNet]
    lassign [$register getLocation] x y
    set others {}
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]
                || [[$iterm getInst] getName] in $::sram_hold_delays} {
            continue
        }
        lappend others [$iterm getName]
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {(abs($load_x - $x) + abs($load_y - $y)) / double($micron) > $scan_load_reach} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    incr scan_buffers
    insert_buffer -load_pins $others -buffer_cell sg13g2_buf_2 \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name sram_data_scan_buffer_$scan_buffers -net_name sram_data_scan_net
}
puts "place: $scan_buffers SRAM write-data registers with their scan loads behind a buffer"

source flow/tfb_top/place_input_buffers.tcl
buffer_bare_inputs sg13g2_buf_4
