set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Coordinates are in microns. Vertical tracks and sites are 0.48 um apart, rows 3.78 um (nine 0.42 um tracks).
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc find_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc place_fixed {inst x y orient} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
}

# BLOCKS
set links {}
foreach inst [find_instances tfb_link] {
    if {![regexp {u_link(\d)} [$inst getName] -> index]} {
        error "partition [$inst getName] has no u_link<i> in its name"
    }
    dict set links $index $inst
}
if {[dict size $links] != 4} {
    error "expected 4 partitions u_link0..3, found [dict size $links]"
}
set link_master [[dict get $links 0] getMaster]
set link_width [expr {[$link_master getWidth] / double($micron)}]
set link_height [expr {[$link_master getHeight] / double($micron)}]

set macros {}
foreach inst [find_instances RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {![regexp {group\D*(\d)\D.*lane\D*(\d)} [$inst getName] -> group lane]} {
        error "macro [$inst getName] has no group<g> and lane<k> in its name"
    }
    dict set macros $group $lane $inst
}
set macro_master [[dict get $macros 0 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($micron)}]
set macro_height [expr {[$macro_master getHeight] / double($micron)}]

# DIE AND ROWS
# The macro rows set the width and the stack from the partitions up sets the height. About 1,000 nets cross G0 and
# G1 northward on Metal2 and Metal4, up to 265 of them through one inner gap and 143 through an end gap. An inner gap
# of 130 um holds 365 of these tracks after the routing adjustments, and an end gap of 90 um, counted from the die
# edge, holds 253.
set inner_gap 130.08
set end_gap 90.24
set die_width [snap_up [expr {4 * $macro_width + 3 * $inner_gap + 2 * $end_gap}] 0.48]
set core_left [snap_up 17.5 0.48]
set core_bottom [snap_up 17.5 3.78]

# The partitions' write data cross the middle of the control band on Metal3 and Metal5, about 1,200 nets at the
# middle of the die, so the band is made taller than its cells need. At 380 um, global routing after the clock tree
# overflowed by one to three wires a gcell in the column of a TopMetal1 strap near the middle, whose via stacks to
# the Metal1 rails take tracks on every layer (run record top_floorplan); 40 um more gives the crossing about 150
# horizontal tracks.
set control_band 420.0
set output_band 140.0
set group_channel 100.0
set back_to_back 10.0
set link_bottom [expr {$core_bottom + 4 * 3.78}]
set link_top [expr {$link_bottom + $link_height}]
set row_y(0) [snap [expr {$link_top + $control_band}] 3.78]
set row_y(1) [snap [expr {$row_y(0) + $macro_height + $back_to_back}] 3.78]
set row_y(2) [snap [expr {$row_y(1) + $macro_height + $group_channel}] 3.78]
set core_top [snap_up [expr {$row_y(2) + $macro_height + $output_band}] 3.78]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] $core_top]
puts "die [format %.2f $die_width] x [format %.2f $die_height] um"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Link i sits under column i in deserializer order. The channels between them stay at most 30 um wide, rounded
# down to the 0.48 um grid, so that the partition's tracks continue the top's. Four rows under the partitions hold
# the buffers of the link inputs, right below the pins that they feed.
set link_pitch [expr {floor(($link_width + 30.0) / 0.48) * 0.48}]
set link_left [snap [expr {($die_width - 3 * $link_pitch - $link_width) / 2}] 0.48]
foreach index {0 1 2 3} {
    place_fixed [dict get $links $index] [expr {$link_left + $index * $link_pitch}] $link_bottom R0
}
puts "partitions: $link_width x $link_height um, channels [format %.2f [expr {$link_pitch - $link_width}]] um"

# Channels between partitions, and the strips beside the outer ones, hold no cells.
set edges [list $core_left]
foreach index {0 1 2 3} {
    set left [expr {$link_left + $index * $link_pitch}]
    lappend edges $left [expr {$left + $link_width}]
}
lappend edges [expr {$die_width - $core_left}]
foreach {left right} $edges {
    create_blockage -region [list $left $core_bottom $right $link_top]
}

# PAGE BUFFER
# Rows from south to north: G0 (pins down, to the control band), G1 back to back with it (pins up), the channel with
# the G1 and G2 registers, G2 (pins down) and the output band.
set row_orient(0) R0
set row_orient(1) MX
set row_orient(2) R0
puts "control band [format %.1f [expr {$row_y(0) - $link_top}]] um, output band [format %.1f [expr {$core_top - $row_y(2) - $macro_height}]] um"

# Column k stays above partition k. The wider gaps put the columns 44 um a step further apart than the partitions,
# so the inner columns sit 22 um and the outer ones 66 um off their partitions' middles.
for {set lane 0} {$lane < 4} {incr lane} {
    set column_x($lane) [snap [expr {$end_gap + $lane * ($macro_width + $inner_gap)}] 0.48]
    set offset [expr {$column_x($lane) + $macro_width / 2 - ($link_left + $lane * $link_pitch + $link_width / 2)}]
    puts "column $lane at x = [format %.2f $column_x($lane)] um, [format %+.1f $offset] um from partition $lane"
}
puts "gaps [format %.2f $inner_gap] um between macros, [format %.2f $end_gap] um to the die edges"

set halo 10.0
dict for {group lanes} $macros {
    dict for {lane inst} $lanes {
        place_fixed $inst $column_x($lane) $row_y($group) $row_orient($group)
        set x1 [expr {$column_x($lane) - $halo}]
        set y1 [expr {$row_y($group) - $halo}]
        set x2 [expr {$column_x($lane) + $macro_width + $halo}]
        set y2 [expr {$row_y($group) + $macro_height + $halo}]
        create_blockage -region [list $x1 $y1 $x2 $y2]
    }
}

# The gaps carry the northbound wires on Metal2 and Metal4. They are blocked hard over the height of each row and its
# halos, so that no row, rail or via stack to TopMetal1 stands in them.
foreach {bottom top} [list $row_y(0) [expr {$row_y(1) + $macro_height}] $row_y(2) [expr {$row_y(2) + $macro_height}]] {
    set y1 [expr {$bottom - $halo}]
    set y2 [expr {$top + $halo}]
    set left $core_left
    for {set lane 0} {$lane < 4} {incr lane} {
        create_blockage -region [list $left $y1 $column_x($lane) $y2]
        set left [expr {$column_x($lane) + $macro_width}]
    }
    create_blockage -region [list $left $y1 [expr {$die_width - $core_left}] $y2]
}

cut_rows

# Row pieces left in the channels and beside the outer partitions would hold no cells: remove them.
foreach row [$chip getRows] {
    set box [$row getBBox]
    set bottom [expr {[$box yMin] / double($micron)}]
    set width [expr {([$box xMax] - [$box xMin]) / double($micron)}]
    if {$bottom >= $link_bottom - 0.01 && $bottom < $link_top && $width < $link_width / 2} {
        odb::dbRow_destroy $row
    }
}

# PINS
proc place_pin_list {names layer edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set position [expr {$from + $step / 2}]
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set right [expr {[$die xMax] / double($micron)}]
    set top [expr {[$die yMax] / double($micron)}]
    foreach name $names {
        switch $edge {
            south { set location [list [snap $position 0.48] 0] }
            north { set location [list [snap $position 0.48] $top] }
            west  { set location [list 0 [snap $position 0.42]] }
            east  { set location [list $right [snap $position 0.42]] }
        }
        if {$edge in {south north}} { set size {0.2 1.0} } else { set size {1.0 0.2} }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus_bits {name msb lsb} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Link inputs lie straight below the partition pins that they feed.
foreach index {0 1 2 3} {
    set link [dict get $links $index]
    foreach port [list rx_clk$index rx_rst_n$index {*}[bus_bits rx_data$index 63 0] {*}[bus_bits rx_header$index 1 0]] {
        set bterm [$chip findBTerm $port]
        set target ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getInst] eq $link} { set target $iterm }
        }
        if {$target eq ""} {
            error "port $port does not reach u_link$index directly"
        }
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set mpin [lindex [[$target getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        place_pin -pin_name $port -layer [$layer getName] -location [list [snap $x 0.48] 0] -pin_size {0.2 1.0} \
            -force_to_die_boundary
    }
}

# Lane k of the output stream leaves above macro column k.
for {set lane 0} {$lane < 4} {incr lane} {
    set msb [expr {64 * $lane + 63}]
    set lsb [expr {64 * $lane}]
    place_pin_list [bus_bits out_data $msb $lsb] Metal4 north $column_x($lane) [expr {$column_x($lane) + $macro_width}]
}
set middle [expr {$die_width / 2}]
place_pin_list {out_valid out_last out_ready} Metal4 north [expr {$middle - 15}] [expr {$middle + 15}]

# Clocks, resets and the register port enter from the east into the control band, core_clk at its centre.
set axi_write {}
set axi_read {}
foreach bterm [$chip getBTerms] {
    set name [$bterm getName]
    if {[regexp {^s_axi_(aw|w|b)} $name]} { lappend axi_write $name }
    if {[regexp {^s_axi_(ar|r)} $name]} { lappend axi_read $name }
}
set axi_write [lsort -dictionary $axi_write]
set axi_read [lsort -dictionary $axi_read]
set band_middle [expr {($link_top + $row_y(0)) / 2}]
place_pin_list $axi_write Metal3 east [expr {$band_middle - 130}] [expr {$band_middle - 10}]
place_pin_list {core_rst_n core_clk axi_clk axi_rst_n} Metal3 east [expr {$band_middle - 8}] [expr {$band_middle + 8}]
place_pin_list $axi_read Metal3 east [expr {$band_middle + 10}] [expr {$band_middle + 130}]

# Scan enters from the west.
set scan [list scan_clk scan_mode scan_en {*}[bus_bits scan_in 47 0] {*}[bus_bits scan_out 47 0]]
place_pin_list $scan Metal3 west [expr {$band_middle - 120}] [expr {$band_middle + 120}]
