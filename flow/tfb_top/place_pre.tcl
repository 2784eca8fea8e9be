set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$chip getRows] 0] getSite] getHeight] / double($micron)}]
set site_width [expr {[[[lindex [$chip getRows] 0] getSite] getWidth] / double($micron)}]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

# Registers reached from the nets through logic, and the logic on the way. A partition or SRAM pin ends a path too.
proc fanout_cone {nets} {
    set registers [dict create]
    set logic [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[is_register $inst]} {
                    dict set registers $inst 1
                } elseif {![dict exists $logic $inst]} {
                    dict set logic $inst 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [list [dict keys $registers] [dict keys $logic] [dict keys $seen]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::micron)}}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Every cell that exists now, so that the repair's own buffers can be told apart later (flow/tfb_top/place_repaired.tcl)
set ::cells_before_repair [dict create]
foreach inst [$chip getInsts] {
    dict set ::cells_before_repair [$inst getName] 1
}

set rows {}
foreach row [$chip getRows] {
    lappend rows [list {*}[box_microns [$row getBBox]] [$row getOrient]]
}

set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$chip getInsts] {
    expr {[[$inst getMaster] getName] eq "tfb_link" ? $inst : [continue]}
}]]

# WRITE PORTS OF THE PARTITIONS
# A partition's write port leaves from its north edge, the control pins (wr_req, wr_last and the rest) next to the
# data bus. The registers that take these pins, through the write port's logic, are found from the fanout of the
# control pins: those reached from one partition only belong to its write port and descriptor queue, while the
# arbiters, reached from all four, stay free. The grant register, which drives the partition's wr_gnt, joins them.
#
# They are laid out as a register file right above the pins, centred on them. The registers on one clock net (one
# descriptor entry behind its clock gate, or the ungated ones) fill rows of their own, in the same order in every
# row, so that one bit of the queue's write bus takes the same column in every entry. Every other row is left to the
# logic between them. The registers are held during global placement and released after the repair
# (flow/tfb_top/place_repaired.tcl). Global placement's fences (dbRegion) were tried first and diverged (GPL-0307).
set pin_clearance [expr {2 * $row_height}]
set array_width 360.0
set pin_buffer sg13g2_buf_4
set pin_buffer_width [expr {[[[ord::get_db] findMaster $pin_buffer] getWidth] / double($micron)}]
set pin_buffer_rows 3

set cones [dict create]
set control_pins [dict create]
foreach link $partitions {
    set outputs {}
    set pins {}
    foreach iterm [$link getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match wr_* $name] || [string match wr_data* $name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pins $iterm
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        }
    }
    dict set control_pins $link $pins
    dict set cones $link [fanout_cone $outputs]
}

set ::write_port_registers {}
set ::link_enable_nets {}
foreach link $partitions {
    lassign [dict get $cones $link] registers logic nets
    set others [dict create]
    foreach other $partitions {
        if {$other ne $link} {
            lassign [dict get $cones $other] other_registers other_logic
            foreach inst [concat $other_registers $other_logic] {
                dict set others $inst 1
            }
        }
    }
    set members [lmap inst $registers {expr {[dict exists $others $inst] ? [continue] : $inst}}]

    # Grant register, through any buffers in front of the input pin
    foreach iterm [dict get $control_pins $link] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        while {$driver ne "" && ![is_register [$driver getInst]] && [[$driver getInst] findITerm A] ne "NULL"} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne "" && [is_register [$driver getInst]] && [$driver getInst] ni $members} {
            lappend members [$driver getInst]
        }
    }

    # Nets of this write port alone over the fanout limit get a buffer tree by location after the repair
    foreach net $nets {
        set driver [net_driver $net]
        if {[llength [$net getITerms]] > 9 && $driver ne "" && ![dict exists $others [$driver getInst]]} {
            lappend ::link_enable_nets [$net getName]
        }
    }

    # Rows by clock net, the largest group (the ungated registers) first. In a row the registers whose data come
    # straight from a pin stand in the order of their pins, and the others follow in the order of their data nets.
    set by_clock [dict create]
    foreach inst $members {
        set data [$inst findITerm D]
        if {$data eq "NULL"} {
            set data [$inst findITerm GATE]
        }
        set key [list 1e6 ""]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            set key [list 1e6 [[$data getNet] getName]]
            foreach iterm [[$data getNet] getITerms] {
                if {[$iterm getInst] eq $link} {
                    set key [list [lindex [box_microns [$iterm getBBox]] 0] ""]
                }
            }
        }
        dict lappend by_clock [[[$inst findITerm CLK] getNet] getName] [list {*}$key $inst]
    }
    set clocks [lsort -command {apply {{a b} {
        upvar by_clock by_clock
        expr {[llength [dict get $by_clock $b]] - [llength [dict get $by_clock $a]]}
    }}} [dict keys $by_clock]]

    set pin_boxes [lmap iterm [dict get $control_pins $link] {box_microns [$iterm getBBox]}]
    set pins_left [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
    set pins_right [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
    lassign [box_microns [$link getBBox]] link_left link_bottom link_right link_top
    set left [snap_down [expr {($pins_left + $pins_right - $array_width) / 2}] $site_width]
    set left [expr {min(max($left, $link_left), $link_right - $array_width)}]
    set right [expr {$left + $array_width}]
    set free_rows [lsort -real -index 1 [lmap row $rows {
        lassign $row row_left row_bottom row_right row_top
        set inside [expr {$row_left <= $left && $row_right >= $right && $row_bottom >= $link_top + $pin_clearance}]
        expr {$inside ? $row : [continue]}
    }]]

    # Pin buffers
    # Every control pin gets a buffer of its own on the rows right above it, so that its route is a short stub
    # straight up. An output's buffer drives the write port's logic, an input's buffer is driven by its register.
    set row_end [lrepeat $pin_buffer_rows 0.0]
    foreach iterm [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} [dict get $control_pins $link]] {
        set net [$iterm getNet]
        set x [snap_down [expr {[lindex [$iterm getAvgXY] 1] / double($micron) - $pin_buffer_width / 2}] $site_width]
        set row_index [lsearch -exact [lmap end $row_end {expr {$end <= $x}}] 1]
        if {$row_index < 0} {
            set row_index [lsearch -exact $row_end [tcl::mathfunc::min {*}$row_end]]
            set x [lindex $row_end $row_index]
        }
        lset row_end $row_index [expr {$x + $pin_buffer_width + $site_width}]
        lassign [lindex $free_rows $row_index] row_left y row_right row_top orient
        set name [$link getName]_[regsub -all {\W} [[$iterm getMTerm] getName] _]_buffer
        if {[$iterm isOutputSignal]} {
            insert_buffer -net [$net getName] -buffer_cell $pin_buffer -location [list $x $y] -buffer_name $name \
                -net_name [$link getName]_pin_net
            set buffer [lindex [lmap load [$net getITerms] {
                expr {[$load getInst] ne $link ? [$load getInst] : [continue]}
            }] 0]
        } else {
            insert_buffer -load_pins [list [$iterm getName]] -buffer_cell $pin_buffer -location [list $x $y] \
                -buffer_name $name -net_name [$link getName]_pin_net
            set buffer [[net_driver [$iterm getNet]] getInst]
        }
        $buffer setOrient $orient
        $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $buffer setPlacementStatus FIRM
        lappend ::write_port_registers [$buffer getName]
    }

    # Register array
    set row_index $pin_buffer_rows
    set x $left
    set array_top 0.0
    foreach clock $clocks {
        if {$x > $left} {
            set x $left
            incr row_index 2
        }
        foreach entry [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $by_clock $clock]]] {
            set inst [lindex $entry 2]
            set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
            if {$x + $width > $right} {
                set x $left
                incr row_index 2
            }
            lassign [lindex $free_rows $row_index] row_left y row_right row_top orient
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $inst setPlacementStatus FIRM
            lappend ::write_port_registers [$inst getName]
            set x [expr {$x + $width + $site_width}]
            set array_top [expr {max($array_top, $row_top)}]
        }
    }
    puts [format "place: %s, %d write-port registers on %d clock nets in (%.1f %.1f %.1f %.1f) um" [$link getName] \
        [llength $members] [llength $clocks] $left [expr {$link_top + $pin_clearance}] $right $array_top]
}
puts "place: [llength $::link_enable_nets] write-port nets over the fanout limit"

# PIN ACCESS
# The partitions' north pins stand 1.44 um apart on Metal2. Two rows above them hold no cells, so that every pin
# reaches the upper layers without a detour around cells (the route from u_link3/wr_last ran 500 um for pins 60 to
# 80 um apart after the second ECO round).
foreach link $partitions {
    set pin_boxes {}
    foreach iterm [$link getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_microns [$iterm getBBox]] x1 y1 x2 y2
        lassign [box_microns [$link getBBox]] link_left link_bottom link_right link_top
        if {abs($y2 - $link_top) < 0.01} {
            lappend pin_boxes [list $x1 $x2]
        }
    }
    if {![llength $pin_boxes]} {
        continue
    }
    set x1 [expr {[tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]] - 5.0}]
    set x2 [expr {[tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 1}]] + 5.0}]
    create_blockage -region [list $x1 $link_top $x2 [expr {$link_top + $pin_clearance}]]
    puts [format "place: %s, %d north pins, cells kept off (%.1f %.1f %.1f %.1f) um" [$link getName] \
        [llength $pin_boxes] $x1 $link_top $x2 [expr {$link_top + $pin_clearance}]]
}

# DATA REGISTERS OF THE SRAMS
# Each A_DIN pin is driven straight from its write-data register, and each A_DOUT pin drives a buffer of its own.
# Both stand right beside the pin on the rows next to the macro's pin edge, outside its halo: the write-data
# registers on the two nearest rows, the read buffers on the one after them. The macro's data pins are 11.24 um
# apart and a register is 16.8 um wide, so even and odd bits of the write data take alternate rows. G1 faces the
# channel with its pins up and G2 faces it with its pins down, so both groups' registers and buffers stand in the
# channel, and G0's below it in the control band. They are held during global placement and released after the
# repair.
#
# The output registers stood beside A_DOUT at first, and the read logic behind them followed them into the G1/G2
# channel: the global routes of the clock stage then overflowed by 2,478 over G1, the channel and G2, where only
# Metal5 crosses a macro (run top_route_20). Left to global placement, the registers and their logic moved towards
# the output band and the overflow fell to 47, but three A_DOUT pins of G1 drove 0.092 pF against their 0.064 pF
# limit (trial top_exp_1). A buf_4 at each pin now carries the read data to its register wherever that stands.
#
# The macro's data inputs need about 1.05 ns of hold at slow, and a register beside its pin gives only its 0.34 ns
# clock-to-output, so the clock stage's hold repair strung 1,914 delay cells, most of them onto these pins (run
# top_cts_16). Each write-data register drives its pin through a delay cell (0.60 ns at slow, 0.26 at fast) in the
# gap to its right, since registers in one row stand 22.48 um apart. At fast one such cell leaves the pins short of
# the clock stage's hold margin, and its repair adds the second (top_cts_17).
set hold_delay_cell sg13g2_dlygate4sd3_1

# Row on the macro's pin side that holds a cell of the width at x: the index-th nearest (0 to 2) as distance, y and
# orientation
proc pin_side_rows {macro_bottom macro_top pin_bottom pin_top x width {index 2}} {
    set above [expr {abs($pin_top - $macro_top) < abs($pin_bottom - $macro_bottom)}]
    set candidates {}
    foreach row $::rows {
        lassign $row row_left row_bottom row_right row_top row_orient
        if {$row_left > $x || $row_right < $x + $width} {
            continue
        }
        if {$above && $row_bottom >= $macro_top} {
            lappend candidates [list [expr {$row_bottom - $macro_top}] $row_bottom $row_orient]
        } elseif {!$above && $row_top <= $macro_bottom} {
            lappend candidates [list [expr {$macro_bottom - $row_top}] $row_bottom $row_orient]
        }
    }
    set candidates [lsort -real -index 0 $candidates]
    if {[llength $candidates] < 3} {
        error "place: no three rows beside the pin at x $x um"
    }
    return [lindex $candidates $index]
}

set ::sram_data_registers {}
set read_buffer_cell sg13g2_buf_4
set read_buffer_width [expr {[[[ord::get_db] findMaster $read_buffer_cell] getWidth] / double($micron)}]
set ::sram_read_buffers {}
set ::sram_hold_delays {}
foreach macro [$chip getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro findITerm {A_DIN[0]}] eq "NULL"} {
        continue
    }
    lassign [box_microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^A_(DIN|DOUT)\[(\d+)\]$} $pin_name -> kind bit] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$kind eq "DOUT"} {
            lassign [box_microns [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
            set x [snap_down [expr {($pin_left + $pin_right - $read_buffer_width) / 2}] $site_width]
            lassign [pin_side_rows $macro_bottom $macro_top $pin_bottom $pin_top $x $read_buffer_width] \
                distance y orient
            set buffer [insert_buffer -load_pins [lmap load [[$iterm getNet] getITerms] {
                expr {[$load isInputSignal] ? [$load getName] : [continue]}
            }] -buffer_cell $read_buffer_cell -location [list $x $y] -buffer_name sram_read_buffer \
                -net_name sram_read_net]
            set buffer [$chip findInst [get_full_name $buffer]]
            $buffer setOrient $orient
            $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $buffer setPlacementStatus FIRM
            lappend ::sram_read_buffers [$buffer getName]
            continue
        }
        set register [net_driver [$iterm getNet]]
        if {$register eq "" || ![is_register [$register getInst]]} {
            puts "place: [$iterm getName] has no register of its own"
            continue
        }
        set register [$register getInst]
        set width [expr {[[$register getMaster] getWidth] / double($micron)}]
        lassign [box_microns [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
        set x [snap_down [expr {($pin_left + $pin_right - $width) / 2}] $site_width]

        lassign [pin_side_rows $macro_bottom $macro_top $pin_bottom $pin_top $x $width [expr {$bit % 2}]] \
            distance y orient
        $register setOrient $orient
        $register setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $register setPlacementStatus FIRM
        lappend ::sram_data_registers [$register getName]

        # Hold delay
        set delay_x [expr {$x + $width}]
        set delay [insert_buffer -load_pins [list [sta::find_pin [$iterm getName]]] -buffer_cell $hold_delay_cell \
            -location [list $delay_x $y] -buffer_name sram_hold_delay -net_name sram_hold_net]
        set delay [$chip findInst [get_full_name $delay]]
        $delay setOrient $orient
        $delay setLocation [expr {round($delay_x * $micron)}] [expr {round($y * $micron)}]
        $delay setPlacementStatus FIRM
        lappend ::sram_hold_delays [$delay getName]
    }
}
# The read buffers are dont-touch, so that no repair removes one and leaves the pin with the long route again. A
# dont-touch cell cannot be connected to the supplies, so they are connected first.
global_connect
foreach name $::sram_read_buffers {
    [$chip findInst $name] setDoNotTouch 1
}
puts "place: [llength $::sram_data_registers] SRAM write-data registers and [llength $::sram_read_buffers] read buffers\
    beside their pins, [llength $::sram_hold_delays] hold delay cells"

# OUTPUT PORTS
# Each north output (out_data, out_valid, out_last) leaves through its port buffer under the pin, and the register
# that drives it stands in the two rows below, even and odd pins alternating, so that an output's delay is a
# clock-to-output and one buffer. Left to global placement, out_valid and out_last stood in the control band with the
# merger, 23 out_data registers as well, and the output lanes' clock-gate enables, decoded from out_ready and
# out_valid, ran from the north pin down to the control band and back up (run record top_place, Output ports). The
# buffers and registers are held during global placement and released after the repair.
set ::output_port_cells {}
lassign [box_microns [$chip getCoreArea]] core_left core_bottom core_right core_top
set north_rows [lsort -real -decreasing -index 1 [lmap row $rows {
    expr {[lindex $row 3] > $core_top - 4 * $row_height ? $row : [continue]}
}]]
set north_ports {}
foreach bterm [$chip getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [box_microns [$bterm getBBox]] pin_left pin_bottom pin_right pin_top
    if {$pin_top < $core_top} {
        continue
    }
    lappend north_ports [list [expr {($pin_left + $pin_right) / 2}] $bterm]
}
set index 0
foreach entry [lsort -real -index 0 $north_ports] {
    lassign $entry pin_x bterm
    set cells {}
    set driver [net_driver [$bterm getNet]]
    while {$driver ne "" && ![is_register [$driver getInst]] && [[$driver getInst] findITerm A] ne "NULL"} {
        lappend cells [$driver getInst]
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![is_register [$driver getInst]] || [llength $cells] > 1} {
        puts "place: output [$bterm getName] has no register behind one buffer"
        continue
    }
    lappend cells [$driver getInst]
    foreach cell $cells row_index [list 0 [expr {1 + $index % 2}]] {
        if {$cell eq ""} {
            continue
        }
        set width [expr {[[$cell getMaster] getWidth] / double($micron)}]
        set x [snap_down [expr {$pin_x - $width / 2}] $site_width]
        lassign [lindex $north_rows $row_index] row_left y row_right row_top orient
        set x [expr {min(max($x, $row_left), $row_right - $width)}]
        $cell setOrient $orient
        $cell setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $cell setPlacementStatus FIRM
        lappend ::output_port_cells [$cell getName]
    }
    incr index
}
puts "place: [llength $::output_port_cells] buffers and registers of $index north outputs under their pins"

# Outputs on the east and west edges (the register port's read side and responses, scan_out) leave the same way:
# the port buffer at the row end beside its pin, and the register behind it beside the buffer where it drives
# nothing else. Left to global placement, the port buffers of s_axi_rdata stood in the control band 2.2 mm from their
# pins at x = 3,709 um, each driving the whole route as a buf_2; the first ECO round buffered those drivers on the
# extraction and then stopped in detailed routing on one of these port nets (DRT-0206 on s_axi_rdata[9], run
# top_eco_12). A pin takes the row that holds its y, and the cells of one row stand side by side inwards from the
# core edge.
set side_cells 0
set side_outputs 0
set row_fill [dict create]
foreach name [lsort -dictionary [lmap bterm [$chip getBTerms] {$bterm getName}]] {
    set bterm [$chip findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [box_microns [$bterm getBBox]] pin_left pin_bottom pin_right pin_top
    if {$pin_left > $core_left && $pin_right < $core_right} {
        continue
    }
    set east [expr {$pin_right >= $core_right}]
    set pin_y [expr {($pin_bottom + $pin_top) / 2}]
    set row ""
    foreach candidate $rows {
        lassign $candidate row_left row_bottom row_right row_top
        if {$pin_y >= $row_bottom && $pin_y < $row_top
                && ($east ? $row_right > $core_right - 1.0 : $row_left < $core_left + 1.0)} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        error "place: no row at the core edge beside output [$bterm getName]"
    }
    set buffer_term [net_driver [$bterm getNet]]
    if {$buffer_term eq "" || [is_register [$buffer_term getInst]]
            || [[$buffer_term getInst] findITerm A] eq "NULL"} {
        puts "place: output [$bterm getName] has no port buffer"
        continue
    }
    set cells [list [$buffer_term getInst]]
    set register_net [[[$buffer_term getInst] findITerm A] getNet]
    set register [net_driver $register_net]
    if {$register ne "" && [is_register [$register getInst]] && [llength [$register_net getITerms]] == 2} {
        lappend cells [$register getInst]
    }
    lassign $row row_left y row_right row_top orient
    set key [list $row_left $y]
    foreach cell $cells {
        set width [expr {[[$cell getMaster] getWidth] / double($micron)}]
        set used [expr {[dict exists $row_fill $key] ? [dict get $row_fill $key] : 0.0}]
        if {$east} {
            set x [snap_down [expr {$row_right - $used - $width}] $site_width]
        } else {
            set x [expr {$row_left + $used}]
        }
        dict set row_fill $key [expr {$used + $width}]
        $cell setOrient $orient
        $cell setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $cell setPlacementStatus FIRM
        lappend ::output_port_cells [$cell getName]
        incr side_cells
    }
    incr side_outputs
}
puts "place: $side_cells buffers and registers of $side_outputs east and west outputs beside their pins"

# CHANNELS BETWEEN FACING SRAMS
# Where two macro rows face each other with their data pins, the channel between them holds both rows' data
# registers on four rows each, and global placement filled the rest up to 78%, the registers' rows to about 90%. The
# clock stage's buffers took it to 92%, and its legalization then moved cells up to 296 um, the timeframe header's
# logic out into the output band (trial top_cts_12). A partial blockage holds global placement in the channel to
# channel_density percent. The legalizer slowed to a crawl with it, so it goes after the repair
# (flow/tfb_top/place_repaired.tcl).
set channel_density 80
set facing {}
foreach macro [$chip getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro findITerm {A_DIN[0]}] eq "NULL"} {
        continue
    }
    lassign [box_microns [$macro getBBox]] left bottom right top
    lassign [box_microns [[$macro findITerm {A_DIN[0]}] getBBox]] pin_left pin_bottom pin_right pin_top
    lappend facing [list $left $right [expr {abs($pin_top - $top) < abs($pin_bottom - $bottom) ? "up" : "down"}] \
        $bottom $top]
}
set channels {}
foreach lower $facing {
    lassign $lower lower_left lower_right lower_side lower_bottom lower_top
    if {$lower_side ne "up"} {
        continue
    }
    set nearest ""
    foreach upper $facing {
        lassign $upper upper_left upper_right upper_side upper_bottom upper_top
        set overlap [expr {$upper_left < $lower_right && $upper_right > $lower_left}]
        if {$upper_side eq "down" && $upper_bottom > $lower_top && $overlap
                && ($nearest eq "" || $upper_bottom < $nearest)} {
            set nearest $upper_bottom
        }
    }
    if {$nearest ne "" && [list $lower_top $nearest] ni $channels} {
        lappend channels [list $lower_top $nearest]
    }
}
lassign [box_microns [$chip getCoreArea]] core_left core_bottom core_right core_top
set ::channel_blockages {}
foreach channel $channels {
    lassign $channel bottom top
    set blockage [odb::dbBlockage_create $chip {*}[lmap value [list $core_left $bottom $core_right $top] {
        expr {round($value * $micron)}
    }]]
    $blockage setMaxDensity $channel_density
    lappend ::channel_blockages $blockage
    puts [format "place: channel from %.1f to %.1f um held to %d%% density" $bottom $top $channel_density]
}
