set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# LOCATIONS AND NETS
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

proc signal_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net that drives a pin.
proc driving_net {pin} {
    return [[[ord::get_db_block] findITerm $pin] getNet]
}

# Inserts a buffer in front of the loads and returns the net that it drives. insert_buffer appends a number to the
# names that it is given. The net's name ends in _net, since a netlist can't hold a wire and an instance of one name
# and the SPEF reader then misses the net's pins.
proc buffer_loads {net loads cell name x y} {
    set load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}]
    set net_option [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
    set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $load_pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock: buffer $name has no output net"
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

# TREE CELLS
# A clock cell at (x, y) um whose input joins the net input and whose output drives a new clock net NAME_net. The
# loads are moved onto that net afterwards.
proc clock_cell {master name x y input} {
    set chip [ord::get_db_block]
    set inst [odb::dbInst_create $chip [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $chip ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    place_cell $inst $x $y
    return $net
}

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
}

proc move_loads {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# Buffers in series on the net, one at each site. Returns the net behind the last one.
proc clock_chain {net name sites} {
    set stage 0
    foreach site $sites {
        set net [clock_cell $::clock_trunk_buffer ${name}_[incr stage] {*}$site $net]
    }
    return $net
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Splits pins into count groups of equal size by cutting across the longer side of their box, again and again.
proc split_pins {pins count} {
    if {$count <= 1 || [llength $pins] <= 1} {
        return [list $pins]
    }
    set located [lmap pin $pins {list $pin {*}[pin_location $pin]}]
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap entry [lsort -real -index $axis $located] {lindex $entry 0}]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * $first / double($count)))}]
    return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_pins [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Splits pins into parts of at most size pins each, and splits a part again while its box is more than span um
# across (width plus height).
proc compact_parts {pins size span} {
    set parts {}
    foreach part [split_pins $pins [expr {int(ceil([llength $pins] / double($size)))}]] {
        set xs [lmap pin $part {lindex [pin_location $pin] 0}]
        set ys [lmap pin $part {lindex [pin_location $pin] 1}]
        if {[llength $part] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
            foreach half [split_pins $part 2] {
                lappend parts {*}[compact_parts $half $size $span]
            }
        } else {
            lappend parts $part
        }
    }
    return $parts
}

# BANDS
# The top's own cells sit in bands across the die between the partitions and the macro rows: a band is a gap of at
# least 50 um between the y extents of the blocks. Each sink belongs to the nearest band, and a cell of the tree that
# would fall in a macro row moves to the nearest band edge, outside the macros' 10 um halos.
set blocks {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [microns [$box yMin]] [microns [$box yMax]]]
    }
}
set core [$chip getCoreArea]
set core_left [microns [$core xMin]]
set core_width [microns [$core dx]]
set centre_x [expr {$core_left + $core_width / 2}]
set bands {}
set edge [microns [$core yMin]]
foreach block [concat [lsort -real -index 0 $blocks] [list [list [microns [$core yMax]] {}]]] {
    lassign $block bottom top
    if {$bottom - $edge >= 50.0} {
        lappend bands [list $edge $bottom]
    }
    if {$top ne "" && $top > $edge} {
        set edge $top
    }
}

# A band taller than clock_layer_height is cut into layers of equal height, each a band of the tree, so that the
# branches below every column tap reach about as far as in the lowest band.
set layers {}
set band_tops {}
foreach band $bands {
    lassign $band bottom top
    set count [expr {int(ceil(($top - $bottom) / $clock_layer_height))}]
    for {set layer 0} {$layer < $count} {incr layer} {
        lappend layers [list [expr {$bottom + ($top - $bottom) * $layer / $count}] \
            [expr {$bottom + ($top - $bottom) * ($layer + 1) / $count}]]
        lappend band_tops [expr {$bottom + ($top - $bottom) * ($count - 0.5) / $count}]
    }
}
set bands $layers
set band_margin 12.0
foreach band $bands {
    puts [format "clock: band from y = %.1f to %.1f um" {*}$band]
}

proc band_of {y} {
    set best 0
    set distance ""
    set index 0
    foreach band $::bands {
        lassign $band bottom top
        set gap [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
        if {$distance eq "" || $gap < $distance} {
            set best $index
            set distance $gap
        }
        incr index
    }
    return $best
}

proc band_middle {band} {
    return [expr {([lindex $::bands $band 0] + [lindex $::bands $band 1]) / 2}]
}

proc in_band {y} {
    lassign [lindex $::bands [band_of $y]] bottom top
    return [expr {min(max($y, $bottom + $::band_margin), $top - $::band_margin)}]
}

# BRANCH SITES
# Buffer sites of a branch from (x1, y1) to (x2, y2): count buffers and length um of wire, the last buffer at the far
# end. A branch shorter than length first runs out along y1, away from its end, and back, with a buffer at the turn,
# so that every branch of one level has the same wire. The buffers share out over the way out and the way back in
# proportion to their lengths, and the way back runs along x and then along y at equal steps.
proc branch_sites {x1 y1 x2 y2 count length} {
    set direct [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set detour [expr {($length - $direct) / 2}]
    set sites {}
    if {$detour > 1.0} {
        set side [expr {$x2 > $x1 ? -1 : 1}]
        if {$x1 + $side * $detour < $::core_left || $x1 + $side * $detour > $::core_left + $::core_width} {
            set side [expr {-$side}]
        }
        set out [expr {max(1, min($count - 1, int(round($count * $detour / $length))))}]
        for {set stage 1} {$stage <= $out} {incr stage} {
            lappend sites [list [expr {$x1 + $side * $detour * $stage / $out}] [in_band $y1]]
        }
        set x1 [expr {$x1 + $side * $detour}]
        incr count -$out
    }
    set run_x [expr {abs($x2 - $x1)}]
    set run [expr {$run_x + abs($y2 - $y1)}]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set along [expr {$run * $stage / double($count)}]
        if {$along <= $run_x} {
            set x [expr {$x1 + ($x2 > $x1 ? $along : -$along)}]
            set y $y1
        } else {
            set x $x2
            set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - $run_x)}]
        }
        lappend sites [list $x [in_band $y]]
    }
    return $sites
}

proc stages {length} {
    return [expr {max(1, int(ceil($length / $::trunk_spacing - 0.01)))}]
}

# MUXES AND SINKS
# The muxes sit in the middle of the band that the east pins face. Everything below the core_clk mux comes off its
# output, which then drives only the band trunks.
lassign [port_location core_clk] core_x core_y
set root_band [band_of $core_y]
set root_y [band_middle $root_band]
place_inst -name u_core_clock_mux.u_mux -location [list $centre_x [expr {$root_y + 3.78}]] -status PLACED
place_inst -name u_axi_clock_mux.u_mux -location [list $centre_x [expr {$root_y - 3.78}]] -status PLACED
set core_muxed [driving_net u_core_clock_mux.u_mux/X]
set axi_muxed [driving_net u_axi_clock_mux.u_mux/X]

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
set srams {}
set free {}
foreach pin [signal_loads $core_muxed] {
    set inst [$pin getInst]
    if {[$inst getMaster] eq $gate_master} {
        lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend srams $pin
    } else {
        lappend free $pin
    }
}
set links {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] eq "tfb_link"} {
        regexp {u_link(\d)} [$inst getName] -> index
        dict set links $index [$inst findITerm core_clk]
    }
}
puts "clock: [llength $free] free registers, [llength $gates] clock gates, [llength $srams] SRAMs on core_clk"

# EAST TRUNKS
# core_clk and axi_clk run side by side from the east pins to the muxes, through the same number of repeaters.
set trunk_stages [stages [expr {$core_x - $centre_x}]]
set core_trunk [buffer_chain [[$chip findBTerm core_clk] getNet] [signal_loads [[$chip findBTerm core_clk] getNet]] \
    $clock_trunk_buffer core_clk_trunk $trunk_stages [expr {$core_x - 20}] $core_y $centre_x $root_y]
lassign [port_location axi_clk] axi_x axi_y
set axi_net [[$chip findBTerm axi_clk] getNet]
buffer_chain $axi_net [signal_loads $axi_net] $clock_trunk_buffer axi_clk_trunk $trunk_stages \
    [expr {$axi_x - 20}] $axi_y $centre_x [expr {$root_y - 7.56}]
puts [format "clock: east trunks of %d stages from x = %.1f to %.1f um at y = %.1f um" \
    $trunk_stages $core_x $centre_x $root_y]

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

# COLUMNS
# Each band is cut into columns of equal width, as many as halving takes to make a column no wider than the trunk
# spacing. A group is at most clock_group_size registers behind one clock gate, or free registers, in one column of
# one band, no more than clock_group_span across. A gate whose registers lie in more than one column or band, or
# that has more of them or spreads them wider, is cloned once for each group.
proc column_of {x columns} {
    return [expr {min($columns - 1, max(0, int(($x - $::core_left) / ($::core_width / $columns))))}]
}

proc region_sinks {pins columns} {
    set regions {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        dict lappend regions [list [band_of $y] [column_of $x $columns]] $pin
    }
    return $regions
}

set columns 1
while {$core_width / $columns > $trunk_spacing} {
    set columns [expr {2 * $columns}]
}
set levels [expr {int(round(log($columns) / log(2)))}]
puts "clock: $columns columns in each band"

# GROUPS
# A group is driven by a clock gate or, for free registers, by a buffer of the size clock_pair_buffer that stands in
# for the gate, and then a buffer beside it, whose leaf buffers each take at most clock_cluster_size registers. So
# every register is four cells below its column's branch buffer.
set groups {}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set first 1
    dict for {region pins} [region_sinks [signal_loads $gated] $columns] {
        foreach part [compact_parts $pins $clock_group_size $clock_group_span] {
            if {$first} {
                set driver $gate
                set net $gated
                set first 0
            } else {
                set driver [odb::dbInst_create $chip $gate_master [$gate getName]_part[incr clones]]
                foreach input {CLK GATE SCE} {
                    [$driver findITerm $input] connect [[$gate findITerm $input] getNet]
                }
                set net [odb::dbNet_create $chip [$gated getName]_part$clones]
                $net setSigType CLOCK
                [$driver findITerm GCLK] connect $net
            }
            place_cell $driver {*}[centroid $part]
            dict lappend groups $region [list [$driver findITerm CLK] $net $part]
        }
    }
}
set pairs 0
dict for {region pins} [region_sinks $free $columns] {
    foreach part [compact_parts $pins $clock_group_size $clock_group_span] {
        lassign [centroid $part] x y
        set name clock_pair_[incr pairs]
        set net [clock_cell $clock_pair_buffer $name $x $y $core_muxed]
        dict lappend groups $region [list [[$chip findInst $name] findITerm A] $net $part]
    }
}
puts "clock: $clones clock gate clones, $pairs groups of free registers"

# GATE ENABLES
# A gate's clones share its enable net, which repair_design then buffered for fanout alone: out_ready reached the
# output lanes' 65 gate clones across the die through 3.3 ns of fanout and wire buffers and missed setup at them by
# 0.527 ns (top_cts_16), where its budget allows 3.6 ns for the pin to the enables. Each enable net that feeds more
# gates than clock_cluster_size gets a tree by location instead: the gates' enable pins are split in halves across
# the longer side of their box until eight or fewer remain, a buf_4 stands at the middle of each group, and the
# buffers are grouped the same way, under buf_8, up to the net. The net's other loads stay on it.
set enable_nets [dict create]
foreach inst [$chip getInsts] {
    if {[$inst getMaster] eq $gate_master} {
        set pin [$inst findITerm GATE]
        if {[$pin getNet] ne "NULL"} {
            dict lappend enable_nets [[$pin getNet] getName] $pin
        }
    }
}
set enable_buffers 0
set enable_trees 0
dict for {name pins} $enable_nets {
    if {[llength $pins] <= $clock_cluster_size} {
        continue
    }
    set net [$chip findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    incr enable_trees
    set cell sg13g2_buf_4
    while {[llength $pins] > $clock_cluster_size} {
        set next {}
        foreach part [split_pins $pins [expr {int(ceil([llength $pins] / double($clock_cluster_size)))}]] {
            lassign [centroid $part] x y
            set buffered [buffer_loads $net $part $cell gate_enable_buffer_[incr enable_buffers] $x $y]
            lappend next [[[net_driver $buffered] getInst] findITerm A]
        }
        set pins $next
        set cell sg13g2_buf_8
    }
}
puts "clock: $enable_trees gate enables with $enable_buffers buffers by location"

set leaves 0
set group_buffers 0
dict for {region entries} $groups {
    foreach entry $entries {
        lassign $entry input net part
        lassign [centroid $part] x y
        set group_net [clock_cell $clock_trunk_buffer clock_group_[incr group_buffers] $x [expr {$y + 3.78}] $net]
        foreach cluster [split_pins $part [expr {int(ceil([llength $part] / double($clock_cluster_size)))}]] {
            lassign [centroid $cluster] x y
            move_loads $cluster [clock_cell $clock_leaf_buffer clock_leaf_[incr leaves] $x $y $group_net]
        }
    }
}
puts "clock: $group_buffers group buffers, $leaves leaf buffers"

# BAND TRUNKS
# From the core_clk mux to the middle of each band, with the same number of buffers and the same wire on each.
set trunk_length 0.0
foreach band [lsearch -all $bands *] {
    set trunk_length [expr {max($trunk_length, abs([band_middle $band] - $root_y))}]
}
set band_stages [expr {max(2, [stages $trunk_length])}]
set taps {}
foreach band [lsearch -all $bands *] {
    set sites [branch_sites $centre_x $root_y $centre_x [band_middle $band] $band_stages $trunk_length]
    dict set taps $band $centre_x [clock_chain $core_muxed clock_band${band}_trunk $sites]
}
puts [format "clock: band trunks of %d stages and %.1f um" $band_stages $trunk_length]

# BAND SPLITS
# Each band tap splits in two along the middle of its band, and each half again, until there is one tap in the
# middle of each column. The two branches of a split are mirror images.
set split_length 0.0
set split_stages 0
for {set level 1} {$level <= $levels} {incr level} {
    set offset [expr {$core_width / (2 ** ($level + 1))}]
    set count [stages $offset]
    set split_length [expr {$split_length + $offset}]
    incr split_stages $count
    set next {}
    dict for {band row} $taps {
        set y [band_middle $band]
        dict for {x net} $row {
            foreach side {-1 1} {
                set to [expr {$x + $side * $offset}]
                set name clock_band${band}_split${level}_[column_of $to [expr {2 ** $level}]]
                dict set next $band $to [clock_chain $net $name [branch_sites $x $y $to $y $count $offset]]
            }
        }
    }
    set taps $next
}
puts "clock: $levels band splits of $split_stages stages"

# COLUMN BRANCHES
# Below each column tap, the same number of levels of branch buffers in every column, as many as the fullest column
# needs for a fanout of 8 with room for two SRAM branches at the tap. A level splits its groups into as many parts as
# spreads them evenly over the levels left, each part behind a branch buffer at its middle. An SRAM gets as many
# branch buffers and then only a leaf buffer beside its pin, two cells fewer than a register (gate or pair, group
# buffer), so the macros take core_clk about two cells ahead of the registers, for the hold of their data inputs and
# the setup of the registers that they drive.
proc column_tap {region} {
    lassign $region band column
    set x [expr {$::core_left + ($column + 0.5) * $::core_width / $::columns}]
    foreach {tap_x net} [dict get $::taps $band] {
        if {abs($tap_x - $x) < 1.0} {
            return $net
        }
    }
    error "clock: no tap for column $column of band $band"
}

proc branch_parts {count depth} {
    return [expr {max(1, int(ceil(pow($count / double($::clock_cluster_size), 1.0 / $depth))))}]
}

proc build_branches {net inputs depth} {
    if {$depth == 0} {
        move_loads $inputs $net
        return
    }
    foreach part [split_pins $inputs [branch_parts [llength $inputs] $depth]] {
        lassign [centroid $part] x y
        build_branches [clock_cell $::clock_trunk_buffer clock_branch_[incr ::branches] $x [in_band $y] $net] \
            $part [expr {$depth - 1}]
    }
}

set largest [tcl::mathfunc::max {*}[lmap entries [dict values $groups] {llength $entries}]]
set branch_levels 1
while {[branch_parts $largest $branch_levels] > $clock_cluster_size - 2} {
    incr branch_levels
}
set branches 0
dict for {region entries} $groups {
    build_branches [column_tap $region] [lmap entry $entries {lindex $entry 0}] $branch_levels
}
set sram_count 0
foreach pin $srams {
    lassign [pin_location $pin] x y
    set region [list [band_of $y] [column_of $x $columns]]
    set y [in_band $y]
    set net [column_tap $region]
    incr sram_count
    for {set level 1} {$level <= $branch_levels} {incr level} {
        set net [clock_cell $clock_trunk_buffer clock_sram${sram_count}_branch_$level $x $y $net]
    }
    move_loads [list $pin] [clock_cell $clock_leaf_buffer clock_sram${sram_count}_leaf $x $y $net]
}
puts "clock: $branches branch buffers in $branch_levels levels, $sram_count SRAM branches"
foreach net [$chip getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [signal_loads $net]] > $clock_cluster_size} {
        error "clock: [$net getName] drives [llength [signal_loads $net]] loads"
    }
}
set left [lmap pin [signal_loads $core_muxed] {expr {[string match clock_band* [[$pin getInst] getName]] ? [continue] : $pin}}]
if {[llength $left]} {
    error "clock: [llength $left] loads left on the core_clk mux output"
}

# AXI_CLK
# The axi_clk registers are one more column: a branch from the axi_clk mux with as many buffers and as much wire as
# from the core_clk mux to a column tap, then branch, pair, group and leaf buffers as in a column of core_clk.
set axi_registers [signal_loads $axi_muxed]
lassign [centroid $axi_registers] x y
set sites [branch_sites $centre_x [expr {$root_y - 7.56}] $x [in_band $y] [expr {$band_stages + $split_stages}] \
    [expr {$trunk_length + $split_length}]]
set axi_tap [clock_chain $axi_muxed axi_clk_branch $sites]
set axi_groups {}
foreach part [compact_parts $axi_registers $clock_group_size $clock_group_span] {
    lassign [centroid $part] x y
    set name clock_pair_[incr pairs]
    set net [clock_cell $clock_pair_buffer $name $x $y $axi_tap]
    lappend axi_groups [list [[$chip findInst $name] findITerm A] $net $part]
}
foreach entry $axi_groups {
    lassign $entry input net part
    lassign [centroid $part] x y
    set group_net [clock_cell $clock_trunk_buffer clock_group_[incr group_buffers] $x [expr {$y + 3.78}] $net]
    foreach cluster [split_pins $part [expr {int(ceil([llength $part] / double($clock_cluster_size)))}]] {
        lassign [centroid $cluster] x y
        move_loads $cluster [clock_cell $clock_leaf_buffer clock_leaf_[incr leaves] $x $y $group_net]
    }
}
build_branches $axi_tap [lmap entry $axi_groups {lindex $entry 0}] $branch_levels
puts "clock: axi_clk branch of [llength $sites] stages to [llength $axi_registers] registers"

# PARTITION BRANCHES
# The partitions take core_clk at the end of the east trunk, ahead of the mux. Their branch is an H of its own: a
# root midway between the outer clock pins, a split midway between each pair, and a leg to each pin. The pins are
# evenly spaced, so the four legs are alike. The H runs along the top layer of the band above the partitions, since
# the strip right above their north edge, where their write buses leave them, is the top's most crowded: on the
# first global routes of top_cts_13 the H's east half, there, took twice the wire of its west half and reached
# u_link2 and u_link3 0.21 ns after u_link0 and u_link1.
proc link_tree {net pins name y} {
    set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {[llength $pins] == 1} {
        return [list $net]
    }
    set sorted [lmap entry [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_location $pin] 0]}]] {
        lindex $entry 0
    }]
    set half [expr {[llength $sorted] / 2}]
    set result {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set part_xs [lmap pin $part {lindex [pin_location $pin] 0}]
        set to [expr {([tcl::mathfunc::min {*}$part_xs] + [tcl::mathfunc::max {*}$part_xs]) / 2}]
        set suffix [expr {$to < $x ? "west" : "east"}]
        set to_y $y
        if {[llength $part] == 1} {
            set to_y [in_band [lindex [pin_location [lindex $part 0]] 1]]
        }
        set length [expr {abs($to - $x) + abs($to_y - $y)}]
        set branch [clock_chain $net ${name}_$suffix [branch_sites $x $y $to $to_y [stages $length] $length]]
        lappend result {*}[link_tree $branch $part ${name}_$suffix $y]
    }
    return $result
}

set link_pins [lmap index [lsort [dict keys $links]] {dict get $links $index}]
set link_y [lindex $band_tops [band_of [tcl::mathfunc::max {*}[lmap pin $link_pins {lindex [pin_location $pin] 1}]]]]
set link_xs [lmap pin $link_pins {lindex [pin_location $pin] 0}]
set link_x [expr {([tcl::mathfunc::min {*}$link_xs] + [tcl::mathfunc::max {*}$link_xs]) / 2}]
foreach pin $link_pins {
    $pin disconnect
}
set root_length [expr {abs($link_x - $centre_x) + abs($root_y - $link_y)}]
set link_root [clock_chain $core_trunk link_clock_root \
    [branch_sites $centre_x $root_y $link_x $link_y [stages $root_length] $root_length]]
set link_nets [link_tree $link_root $link_pins link_clock $link_y]
foreach pin [lsort -real -index 1 [lmap pin $link_pins {list $pin [lindex [pin_location $pin] 0]}]] net $link_nets {
    [lindex $pin 0] connect $net
}
puts "clock: partition branches from x = [format %.1f $link_x] um"

# ARRIVALS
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

proc register_latest {clock} {
    set times [lmap entry [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]] {
        dict get $entry slow
    }]
    return [expr {1e9 * [tcl::mathfunc::max {*}$times]}]
}

# Insertion delay of a partition clock pin at the slow corner, midway between its view's min and max clock tree paths,
# or its max clock tree path alone with latest set.
proc view_insertion {{clock_pin core_clk} {latest 0}} {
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
            return [expr {$latest ? $late : ($early + $late) / 2}]
        }
    }
    error "clock: the partition view has no clock tree path for $clock_pin"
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

# Puts count buffers behind a mux, in front of everything that it drives, so that scan_clk passes them too. Each
# call's buffers go in at the mux output, ahead of those of earlier calls, so the last buffer of the first call
# drives the mux's loads from then on. That one is a trunk buffer: behind the core_clk mux a buf_2 drove every band
# trunk from one pin, 0.33 pF with 0.71 ns of slew at slow on the extraction of the routed top (run top_clock_9).
set match_stages 0
set matched_muxes {}
proc delay_behind {mux count} {
    set net [driving_net $mux/X]
    lassign [pin_location [[ord::get_db_block] findITerm $mux/X]] x y
    set first [expr {$mux ni $::matched_muxes}]
    lappend ::matched_muxes $mux
    for {set stage 0} {$stage < $count} {incr stage} {
        set cell [expr {$first && $stage == $count - 1 ? $::clock_trunk_buffer : $::clock_delay_buffer}]
        set net [buffer_loads $net [signal_loads $net] $cell clock_match_[incr ::match_stages] \
            [expr {$x + 3.0 * ($stage + 1)}] $y]
    }
}

# Rounds down, so that a branch lands at most half a stage past its target. The next round adds what is missing.
proc stages_for {gap} {
    if {$gap < 0.5 * $::clock_delay_step} {
        return 0
    }
    return [expr {max(1, int($gap / $::clock_delay_step))}]
}

# TRUNK BUFFERS BEHIND THE MUXES
# Each mux drives one trunk buffer beside it from the start, and the matching below adds its delay stages ahead of
# that buffer. Build 24's tree, whose matching put nothing behind the core_clk mux, had that mux (mux2_2) drive its
# five band trunks itself: on the extraction 0.174 pF with 0.677 ns of slew and 0.624 ns of delay at slow, and the
# first band buffers took 0.384 ns on that slew (run top_clock_11).
foreach mux {u_core_clock_mux.u_mux u_axi_clock_mux.u_mux} {
    delay_behind $mux 1
}

# PARTITION MATCH
# A partition's latest register takes core_clk at its pin arrival plus the max clock tree path of its view. Delay
# buffers go in front of the partition root, or behind both muxes, until that meets the latest of the top's core_clk
# registers. Matched by their means (top_cts_16), the partitions' flops spread 0.33 ns against the top's 0.23 and
# ended 0.12 ns after the top's latest, and their view's midway fell 0.065 ns short of their flat mean, which set the
# skew. axi_clk is matched to the mean of core_clk behind its own mux.
set_propagated_clock [all_clocks]
set link_insertion [view_insertion core_clk 1]
puts [format "clock: partition view max clock tree path %.3f ns at slow" $link_insertion]
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set top [register_latest core_clk]
    set top_mean [register_mean core_clk]
    set axi [register_mean axi_clk]
    set link_times [lmap pin $link_pins {expr {[arrival [$pin getName]] + $link_insertion}}]
    set link [tcl::mathfunc::max {*}$link_times]
    puts [format "clock: round %d, core_clk registers %.3f ns mean, %.3f latest, axi_clk %.3f, partitions latest %s" \
        $round $top_mean $top $axi [join [lmap time $link_times {format %.3f $time}] " "]]
    set changed 0
    if {[set count [stages_for [expr {$top - $link}]]]} {
        delay_pin link_clock_root_1/A $count 0 -3.78
        set changed 1
    } elseif {[set count [stages_for [expr {$link - $top}]]]} {
        delay_behind u_core_clock_mux.u_mux $count
        delay_behind u_axi_clock_mux.u_mux $count
        set changed 1
    } elseif {[set count [stages_for [expr {$top_mean - $axi}]]]} {
        delay_behind u_axi_clock_mux.u_mux $count
        set changed 1
    }
    if {!$changed} {
        break
    }
}

# SRAM MATCH
# G0's SRAMs hang on the control band's top layer and took core_clk 0.07 to 0.10 ns before those of G1 and G2 in the
# channel, which set the skew's earliest sink (top_cts_17). Each SRAM gets delay buffers beside its leaf buffer until
# it meets the latest SRAM. Their data inputs keep their hold from the delay cells of the placement and the repair.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set times [lmap pin $srams {arrival [$pin getName]}]
    set latest [tcl::mathfunc::max {*}$times]
    set changed 0
    foreach pin $srams time $times {
        if {[set count [stages_for [expr {$latest - $time}]]]} {
            lassign [pin_location [net_driver [$pin getNet]]] x y
            for {set stage 0} {$stage < $count} {incr stage} {
                buffer_loads [$pin getNet] [list $pin] $clock_delay_buffer clock_delay_[incr delay_stages] \
                    [expr {$x + 7.0 + 3.0 * $stage}] $y
            }
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
foreach pin $srams {
    puts [format "clock: %s at %.3f ns" [$pin getName] [arrival [$pin getName]]]
}

# SCAN CLOCK TREE
# scan_clk reaches the two muxes and the partitions' scan_clk pins. The tree builder buffers that net alone.
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets scan_clk \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none
set_propagated_clock [all_clocks]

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
    if {[regexp {^(core_clk_trunk|axi_clk_trunk|axi_clk_branch|clock_band|link_clock)} [$net getName]]} {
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
