set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# LOCATIONS AND BUFFERS
proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Inserts a buffer in front of the loads and returns the net that it drives. insert_buffer appends a number to the
# names that it is given.
proc buffer_loads {net loads cell name x y} {
    set load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}]
    set net_option [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
    set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $load_pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock: buffer $name has no output net"
}

proc signal_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A chain of equally spaced buffers from (x1, y1) to (x2, y2), the last one at the far end. Returns the net behind it.
proc buffer_chain {net loads cell name count x1 y1 x2 y2} {
    for {set stage 1} {$stage <= $count} {incr stage} {
        set x [expr {$x1 + ($x2 - $x1) * $stage / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $stage / double($count)}]
        set net [buffer_loads $net $loads $cell ${name}_$stage $x $y]
        set loads [signal_loads $net]
    }
    return $net
}

# ARRIVALS
# Insertion delay of a partition clock pin at the slow corner, the middle of its view's clock tree paths.
proc view_insertion {{clock_pin core_clk}} {
    foreach lib [regexp -all -inline {\S+} $::env(MACRO_LIBS_SLOW)] {
        if {![string match *tfb_link* [file tail $lib]]} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        set pattern [string cat {pin\("} $clock_pin {"\) \{}]
        append pattern {.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}
        append pattern {.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}
        if {[regexp $pattern $text -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

# Clock arrivals in ns at the slow corner.
proc arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    return [expr {1e9 * [dict get $times core_clk slow]}]
}

# The arrival of one clock at a pin, in ns at the slow corner; an error where the clock does not reach the pin.
proc clock_arrival_at {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} {
        error "clock: $clock does not reach $pin"
    }
    return [expr {1e9 * [dict get $times $clock slow]}]
}

proc register_mean {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {1e9 * [dict get $means slow]}]
}

# Puts count buffers in a row in front of the pin, the first one offset from it by (dx, dy) um.
set delay_stages 0
proc delay_pin {pin count dx dy} {
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [pin_location $iterm] x y
    set step [expr {$dy < 0 ? -3.78 : 3.78}]
    for {set stage 0} {$stage < $count} {incr stage} {
        buffer_loads [$iterm getNet] [list $iterm] $::clock_delay_buffer clock_delay_[incr ::delay_stages] \
            [expr {$x + $dx}] [expr {$y + $dy + $step * $stage}]
    }
}

# Rounds down, so that a branch lands at most half a stage past its target. The next round adds what is missing.
proc stages_for {gap} {
    if {$gap < 0.5 * $::clock_delay_step} {
        return 0
    }
    return [expr {max(1, int($gap / $::clock_delay_step))}]
}

proc register_arrivals {clock} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict set found [sta::sta_to_db_inst [$pin instance]] [expr {1e9 * [dict get $corners slow]}]
    }
    return $found
}

# The registers below a clock net, through buffers and clock gates.
proc registers_below {net arrivals} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $arrivals $inst]} {
                lappend found $inst
                continue
            }
            if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc trim_tree {clock window} {
    set chip [ord::get_db_block]
    sta::worst_slack_cmd max
    set arrivals [register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set removed 0
    set gained [dict create]
    set padding {}
    foreach inst [$chip getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            set early [arrival [[$inst findITerm A] getName]]
            lappend padding [list $inst $early [expr {[arrival [[$inst findITerm X] getName]] - $early}]]
        }
    }
    foreach entry [lsort -real -index 1 $padding] {
        lassign $entry inst early delay
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        set below [registers_below [$output getNet] $arrivals]
        if {![llength $below]} {
            continue
        }
        set times [lmap reg $below {
            expr {[dict get $arrivals $reg] - ([dict exists $gained $reg] ? [dict get $gained $reg] : 0)}
        }]
        if {[tcl::mathfunc::min {*}$times] - $delay < $mean - $window} {
            continue
        }
        set upstream [$input getNet]
        set loads [signal_loads [$output getNet]]
        if {[llength [signal_loads $upstream]] - 1 + [llength $loads] > $::clock_cluster_size} {
            continue
        }
        set downstream [$output getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $upstream
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        foreach reg $below {
            dict set gained $reg [expr {([dict exists $gained $reg] ? [dict get $gained $reg] : 0) + $delay}]
        }
        incr removed
    }
    puts [format "clock: %d delay buffers taken out of the %s tree, mean %.3f ns" $removed $clock $mean]
}

# The net that drives a pin.
proc driving_net {pin} {
    return [[[ord::get_db_block] findITerm $pin] getNet]
}

# THE CONTROL BAND
# Both trunks end in the middle of the control band, half way between the partitions' north edge and the G0 row.
set link_top 0
set macro_bottom [[$chip getDieArea] yMax]
set links {}
set srams {}
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tfb_link"} {
        set link_top [expr {max($link_top, [[$inst getBBox] yMax])}]
        regexp {u_link(\d)} [$inst getName] -> index
        dict set links $index [$inst findITerm core_clk]
    } elseif {[$master isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
        lappend srams [$inst findITerm A_CLK]
    }
}
lassign [port_location core_clk] core_x core_y
set centre_x [expr {[microns [[$chip getDieArea] xMax]] / 2}]
set band_y [microns [expr {($link_top + $macro_bottom) / 2}]]

# CLOCK MUXES
place_inst -name u_core_clock_mux.u_mux -location [list $centre_x [expr {$band_y + 3.78}]] -status PLACED
place_inst -name u_axi_clock_mux.u_mux -location [list $centre_x [expr {$band_y - 3.78}]] -status PLACED

# The partitions and the SRAMs are taken off core_clk while the tree builder runs, and get their own branches
# afterwards: its latency balancing would put them at the arrival of the top's registers, and both must be earlier.
set core_net [[$chip findBTerm core_clk] getNet]
foreach pin [dict values $links] {
    $pin disconnect
}
foreach pin $srams {
    $pin disconnect
}

# CLOCK GATES
# A gate whose registers spread over more than 600 um, such as an output FIFO entry across all four lanes, or lie on
# both sides of an SRAM row, is cloned once for each part of the die that its registers occupy: a quarter of the
# width within one band between SRAM rows. Every clone takes the same enable, and each one sits among its own
# registers, so no gated tree spans the die or crosses a macro row. With parts in thirds of the height, one clone
# took registers of the G1/G2 channel and of the output band, and its leaf buffers, legalized beside the G2 row,
# stood up to 540 um from their registers (run top_cts_5).
set die_width [microns [[$chip getDieArea] xMax]]
set die_height [microns [[$chip getDieArea] yMax]]
set macro_tops [lsort -unique -real [lmap pin $srams {microns [[[$pin getInst] getBBox] yMax]}]]
proc band_of {y} {
    set band 0
    foreach top $::macro_tops {
        if {$y > $top} {
            incr band
        }
    }
    return $band
}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clones 0
foreach gate [$chip getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set parts {}
    set xs {}
    set ys {}
    set bands {}
    foreach sink [signal_loads $gated] {
        lassign [pin_location $sink] x y
        lappend xs $x
        lappend ys $y
        set band [band_of $y]
        dict set bands $band 1
        dict lappend parts [list [expr {int(4 * $x / $die_width)}] $band] $sink
    }
    if {[dict size $parts] < 2 || ([dict size $bands] < 2 && max([tcl::mathfunc::max {*}$xs] -
            [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) < 600)} {
        continue
    }
    set part_index 0
    dict for {part sinks} $parts {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [pin_location $sink] 0}]] / [llength $sinks]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [pin_location $sink] 1}]] / [llength $sinks]}]
        if {$part_index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $chip $gate_master [$gate getName]_part$part_index]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $chip [$gated getName]_part$part_index]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            incr clones
        }
        $clone setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $clone setPlacementStatus PLACED
        incr part_index
    }
}
puts "clock: $clones clock gate clones"

# TRUNKS
# core_clk and axi_clk run side by side from the east pins to the muxes, through the same number of repeaters 400 um
# apart. The tree builder's own spacing would put about four times as many buffers on this length.
set trunk_stages [expr {int(ceil(($core_x - $centre_x) / $trunk_spacing))}]
set core_trunk [buffer_chain $core_net [signal_loads $core_net] $clock_trunk_buffer core_clk_trunk $trunk_stages \
    [expr {$core_x - 20}] $core_y $centre_x $band_y]
lassign [port_location axi_clk] axi_x axi_y
set axi_net [[$chip findBTerm axi_clk] getNet]
buffer_chain $axi_net [signal_loads $axi_net] $clock_trunk_buffer axi_clk_trunk $trunk_stages \
    [expr {$axi_x - 20}] $axi_y $centre_x [expr {$band_y - 7.56}]
puts [format "clock: trunks of %d stages from x = %.1f to %.1f um at y = %.1f um" \
    $trunk_stages $core_x $centre_x $band_y]

# PORT REPEATERS
# Global placement puts a port's buffer beside its far end when that is a partition pin, so the port drives the
# whole wire: scan_in[18] drove 2 mm from the west edge into u_link2 (run record top_floorplan). The buffer goes next
# to its port, and the wire beyond it gets a repeater every 400 um.
set port_buffer $clock_trunk_buffer
set port_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set repeated 0
# Clock ports have their trunks: the first version of this step took the core_clk and axi_clk ports for data ports,
# moved each trunk's first buffer to its port and put a repeater into each trunk (run record top_closure).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return ""
}
foreach bterm [$chip getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    lassign [port_location [$bterm getName]] port_x port_y
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [signal_loads $net]
        if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ni $port_buffers} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        set far_net [[buffer_pin $buffer out] getNet]
        set far_pins [signal_loads $far_net]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $port_buffers} {
            continue
        }
        set buffer [$driver getInst]
        set far_net [[buffer_pin $buffer in] getNet]
        set far_driver [net_driver $far_net]
        if {$far_driver eq "" || [llength [signal_loads $far_net]] != 1} {
            continue
        }
        set far_pins [list $far_driver]
    } else {
        continue
    }
    if {![llength $far_pins]} {
        continue
    }
    set far_x [expr {[tcl::mathop::+ {*}[lmap pin $far_pins {lindex [pin_location $pin] 0}]] / [llength $far_pins]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap pin $far_pins {lindex [pin_location $pin] 1}]] / [llength $far_pins]}]
    set length [expr {abs($far_x - $port_x) + abs($far_y - $port_y)}]
    if {$length < 500.0} {
        continue
    }
    # The port buffer moves 10 um inside the die from its port.
    set die [$chip getDieArea]
    set inside_x [expr {min(max($port_x, 10.0), [microns [$die xMax]] - 10.0)}]
    set inside_y [expr {min(max($port_y, 10.0), [microns [$die yMax]] - 10.0)}]
    $buffer setLocation [expr {round($inside_x * $micron)}] [expr {round($inside_y * $micron)}]
    $buffer setPlacementStatus PLACED
    set count [expr {int($length / 400.0)}]
    set name [string map {[ _ ] {}} [$bterm getName]]_repeater
    if {[$bterm getIoType] eq "INPUT"} {
        buffer_chain $far_net $far_pins $port_buffer $name $count \
            $inside_x $inside_y $far_x $far_y
    } else {
        buffer_chain $far_net [list [buffer_pin $buffer in]] $port_buffer $name $count \
            $far_x $far_y $inside_x $inside_y
    }
    incr repeated
}
puts "clock: $repeated ports with repeaters"

# TREES
# Below each mux and each clock gate, and scan_clk to the muxes and the partitions. Leaf clusters take 8 sinks, the
# kit's fanout limit.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets

# TREE TRIM
# The tree builder balances the gated branches against the free ones by padding with chains of delay buffers
# (delaybuf_*), and some branches come out well after the rest. Such a buffer is taken out where every register
# below it stays within the spread of the mean once its delay is gone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trim_tree core_clk $clock_trim_window

# FANOUT
# For a gated net of a few dozen registers the tree builder puts one root buffer in front of them all: 18 roots drove
# 32 registers each against the kit's fanout limit of 8 (run top_signoff_3). Such a buffer's sinks are split by
# place into groups of at most 8, each behind a buffer of its own at the group's centre. The trim above destroyed
# cells, so the parasitics are estimated again first (EST-0104 otherwise).
estimate_parasitics -placement
set split 0
foreach inst [$chip getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set sinks [signal_loads $net]
    if {[llength $sinks] <= $clock_cluster_size} {
        continue
    }
    # Sorted along the longer side of their box and cut into equal runs.
    set located [lmap sink $sinks {list $sink {*}[pin_location $sink]}]
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set located [lsort -real -index $axis $located]
    set groups [expr {int(ceil([llength $located] / double($clock_cluster_size)))}]
    set size [expr {int(ceil([llength $located] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $located [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {![llength $members]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
        buffer_loads $net [lmap entry $members {lindex $entry 0}] $clock_trunk_buffer clock_split_[incr split] $x $y
    }
}
puts "clock: $split buffers split clock nets over the fanout limit"

# PARTITION BRANCHES
# Each partition's core_clk pin gets a chain of its own from the end of the trunk, west or east along the band and
# then down to the pin. The four chains have the same number of stages, so that they arrive together.
set core_trunk [driving_net u_core_clock_mux.u_mux/A0]
foreach pin [dict values $links] {
    $pin connect $core_trunk
}
estimate_parasitics -placement
dict for {index pin} $links {
    lassign [pin_location $pin] pin_x pin_y
    set net [buffer_loads $core_trunk [list $pin] $clock_trunk_buffer link${index}_clock_0 $centre_x $band_y]
    buffer_chain $net [list $pin] $clock_trunk_buffer link${index}_clock $link_branch_stages \
        $centre_x $band_y $pin_x [expr {$pin_y + 10}]
}

# SRAM BRANCHES
# Each SRAM hangs on the register tree at the nearest clock buffer whose output arrives about 0.6 ns before the
# top's registers, through a buffer beside its clock pin. The balance below then sets it 0.4 ns ahead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set top [register_mean core_clk]
set taps {}
foreach inst [$chip getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"
            || [llength [signal_loads [$output getNet]]] >= $clock_cluster_size} {
        continue
    }
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$output getName]] vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} {
        continue
    }
    set time [expr {1e9 * [dict get $times core_clk slow]}]
    if {$time > $top - 0.9 && $time < $top - 0.6} {
        lappend taps [list $output {*}[pin_location $output]]
    }
}
puts "clock: [llength $taps] clock buffers can take an SRAM"
set sram_count 0
if {![llength $taps]} {
    error "clock: no clock buffer arrives early enough for the SRAMs"
}
foreach pin $srams {
    lassign [pin_location $pin] x y
    set best ""
    foreach tap $taps {
        lassign $tap output tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $output $distance]
        }
    }
    set output [lindex $best 0]
    set box [[$pin getInst] getBBox]
    set dy [expr {$y < [microns [expr {([$box yMin] + [$box yMax]) / 2}]] ? -14.0 : 14.0}]
    set buffer [odb::dbInst_create $chip [[ord::get_db] findMaster $clock_trunk_buffer] sram_clock_[incr sram_count]]
    set net [odb::dbNet_create $chip sram_clock_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($x * $micron)}] [expr {round(($y + $dy) * $micron)}]
    $buffer setPlacementStatus PLACED
    dict set sram_offsets [$pin getName] $dy
}

# BALANCE
# Branches that arrive early are delayed with buffers in front of their pins, at the slow corner. A partition counts
# with its own insertion delay, and the SRAMs are clocked ahead of the top's registers for the hold of their data
# inputs and the setup of their output registers. If a partition is late, the top's own tree is delayed instead.
set link_insertion [view_insertion]
if {$link_insertion eq ""} {
    set link_insertion $link_clock_insertion
    puts "clock: the partition view has no clock tree path, so its insertion is taken as $link_insertion ns"
}
set sram_lead 0.4

for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set top [register_mean core_clk]
    set axi [register_mean axi_clk]
    set latest $top
    dict for {index link} $links {
        set link_arrival($index) [expr {[arrival u_link$index/core_clk] + $link_insertion}]
        set latest [expr {max($latest, $link_arrival($index))}]
    }
    puts [format "clock: round %d, core_clk registers %.3f ns, axi_clk %.3f, partitions %s" $round $top $axi \
        [join [lmap index [dict keys $links] {format %.3f $link_arrival($index)}] " "]]

    # The top's own tree goes later if a partition is late.
    set changed 0
    set count [stages_for [expr {$latest - $top}]]
    if {$count} {
        delay_pin u_core_clock_mux.u_mux/A0 $count 0 -3.78
        continue
    }
    set count [stages_for [expr {$top - $axi}]]
    if {$count} {
        delay_pin u_axi_clock_mux.u_mux/A0 $count 0 3.78
        set changed 1
    }
    dict for {index link} $links {
        set count [stages_for [expr {$top - $link_arrival($index)}]]
        if {$count} {
            delay_pin u_link$index/core_clk $count 0 10
            set changed 1
        }
    }
    dict for {pin dy} $sram_offsets {
        set sram [arrival $pin]
        set count [stages_for [expr {$top - $sram_lead - $sram}]]
        if {$count} {
            delay_pin $pin $count 0 $dy
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
dict for {pin dy} $sram_offsets {
    puts [format "clock: %s at %.3f ns" $pin [arrival $pin]]
}

# SCAN CLOCK TO THE PARTITIONS
# In shift the top's registers take scan_clk through the clock mux and the core_clk tree below it, while each
# partition takes it at its scan_clk pin, straight from the scan_clk tree. The port delays of the partitions' scan
# pins count from the mean arrival at the top's registers, and the partitions' registers came about 1.5 ns before
# it: seven of their scan outputs missed output hold in shift by up to 0.252 ns (trial top_views_1). Each scan_clk
# pin gets delay buffers until its registers (pin arrival plus the view's scan_clk insertion) meet that mean. Shift
# runs at 40 ns, so the delay costs no setup. The functional SDC stops scan_clk at these pins, so the arrival is
# taken at the output of the cell that drives each of them, the last delay buffer once there is one.
set scan_insertion [view_insertion scan_clk]
if {$scan_insertion eq ""} {
    error "clock: the partition view has no clock tree path for scan_clk"
}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set top_scan [expr {[clock_arrival_at u_core_clock_mux.u_mux/A1 scan_clk] + [register_mean core_clk]
        - [arrival u_core_clock_mux.u_mux/A0]}]
    set changed 0
    set arrivals {}
    dict for {index link} $links {
        set driver [net_driver [driving_net u_link$index/scan_clk]]
        set link_scan [expr {[clock_arrival_at [$driver getName] scan_clk] + $scan_insertion}]
        lappend arrivals [format %.3f $link_scan]
        set count [stages_for [expr {$top_scan - $link_scan}]]
        if {$count} {
            delay_pin u_link$index/scan_clk $count 0 10
            set changed 1
        }
    }
    puts [format "clock: round %d, scan_clk at the top's registers %.3f ns, partitions %s" $round $top_scan \
        [join $arrivals " "]]
    if {!$changed} {
        break
    }
}

# TRUNK WIRES
# The trunks and the partition branches route on Metal4 and Metal5 at twice the width and spacing, and so do the
# other clock nets above the leaves.
create_ndr -name clock_trunk \
    -width {Metal1 0.16 Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4 TopMetal1 1.64 TopMetal2 2.0} \
    -spacing {Metal1 0.18 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64 TopMetal2 2.0}
foreach net [$chip getNets] {
    if {[regexp {^(core_clk_trunk|axi_clk_trunk|link\d_clock)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITION ANTENNAS
# The partition's abstract has no antenna figures, so the top's check can't see what a wire joined to one of its
# pins reaches. Every partition input, and every gate that a partition output drives, gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master partition_diode_[incr ::diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $diode setPlacementStatus PLACED
}
foreach link [dict values $links] {
    set inst [$link getInst]
    set box [$inst getBBox]
    set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            add_diode $net $x [expr {$y < $middle ? $y - 6.0 : $y + 6.0}]
        } else {
            foreach sink [signal_loads $net] {
                if {[$sink getInst] ne $inst} {
                    lassign [pin_location $sink] x y
                    add_diode $net [expr {$x + 2.0}] $y
                }
            }
        }
    }
}
puts "clock: $diodes diodes at the partition pins"

# REPAIR WITH MARGINS
# scan_mode and scan_en are held by case analysis, and repair passes over such nets: after the ECO of top_eco_5 the
# scan_mode net reached 6.99 ns of slew at the partitions' pins and scan_en 4.6 ns at the clock gates (run
# top_signoff_3). Their case analysis is lifted while repair_design buffers them, and the SDC read again after it.
# Drivers whose routes gave slews of 1.0 to 1.6 ns, well under the kit's limit of 2.5 ns, made the worst setup path
# at sign-off (the read mux into the transport registers, run top_signoff_3), and on the first global routes of
# top_route_11 an a221oi_1 drove 0.53 pF with 10 ns of slew. So the repair keeps 60% below the slew limit and 20%
# below the capacitance limits, here on placement parasitics, where it is quick.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 60 -cap_margin 20
read_constraints
