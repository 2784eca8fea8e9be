# PORT BAND
# Each north port leaves through a buffer placed under its pin, and the flop that launches an output stands in the
# rows below the buffers, so that an output's delay is a clock-to-output and one buffer and the top sees a strong
# driver at the pin. The input buffers of the control inputs stand at their pins, and the first flops of an input
# join the band when they are few. Synchronizer stages stay out of it. Every band cell is FIRM from here on, so no
# later step moves it, and the output buffers are dont-touch as well. Input buffers stay open to hold repair, which
# buffers behind them, and flops to the scan stitch and to resizing, so each flop keeps a share of its row free.
set chip [ord::get_db_block]
set db_micron [$chip getDbUnitsPerMicron]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc port_drive {port} {
    foreach {pattern master} $::port_buffers {
        if {[string match $pattern $port]} {
            return $master
        }
    }
    return ""
}

source $::env(FLOW_LIB)/synchronizers.tcl

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows from the top of the core down, each with the orientation that puts a cell's rails on the grid.
set row_orient {}
foreach row [$chip getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set band_rows [lsort -integer -decreasing [dict keys $row_orient]]
set site_width [[[lindex [$chip getRows] 0] getSite] getWidth]
set core [$chip getCoreArea]

# Cells are taken in order of their pins along x, and each goes to the row where it lands nearest its pin, counting
# each row down as one row height of distance. A row is filled from west to east only, so no two cells overlap.
proc place_in_rows {cells rows fill} {
    global core site_width
    set cursor {}
    foreach y $rows {
        dict set cursor $y [$core xMin]
    }
    set row_height [expr {[lindex $rows 0] - [lindex $rows 1]}]
    foreach cell [lsort -integer -index 1 $cells] {
        lassign $cell inst center
        set width [[$inst getMaster] getWidth]
        set want [expr {($center - $width / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
        set best ""
        set index 0
        foreach y $rows {
            set x [expr {max($want, [dict get $cursor $y])}]
            if {$x + $width <= [$core xMax]} {
                set cost [expr {abs($x - $want) + $index * $row_height}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y]
                }
            }
            incr index
        }
        if {$best eq ""} {
            error "port band: no room for [$inst getName] in [llength $rows] rows"
        }
        lassign $best cost x y
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set step [expr {int(ceil($width / $fill / $site_width)) * $site_width}]
        dict set cursor $y [expr {$x + $step}]
    }
}

# BUFFERS AND FLOPS
set buffers {}
set output_buffers {}
set flops {}
set placed {}
foreach bterm [$chip getBTerms] {
    set port [$bterm getName]
    set master [port_drive $port]
    if {$master eq ""} {
        continue
    }
    set net [$bterm getNet]
    lassign [pin_center $bterm] pin_x
    if {$net eq "NULL"} {
        error "port band: $port is on no net"
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "port band: $port has no driver"
        }
        set buffer [$driver getInst]
        set launch [driver_of [[$buffer findITerm A] getNet]]
        set flop [expr {$launch eq "" ? "" : [$launch getInst]}]
        set first_flops [expr {$flop eq "" ? {} : [list $flop]}]
    } else {
        set buffer ""
        foreach term [$net getITerms] {
            set buffer [$term getInst]
        }
        set loads [get_fanout -from [get_pins [$buffer getName]/X] -endpoints_only -flat]
        set first_flops [lmap cell [get_cells -of_objects $loads] {sta::sta_to_db_inst $cell}]
        if {[llength $first_flops] > $port_first_flop_limit} {
            set first_flops {}
        }
    }
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "port band: $port is driven by [$buffer getName], not a port buffer"
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend output_buffers $buffer
    }
    lappend buffers [list $buffer $pin_x]
    foreach flop $first_flops {
        set name [$flop getName]
        if {[regexp {^sg13g2_s?df} [[$flop getMaster] getName]] && ![synchronizer_stage $flop] && ![dict exists $placed $name]} {
            dict set placed $name 1
            lappend flops [list $flop $pin_x]
        }
    }
}

# A swapped master comes off the supplies, and a dont-touch cell cannot be connected again.
global_connect

set buffer_rows [lrange $band_rows 0 [expr {$port_buffer_rows - 1}]]
set flop_rows [lrange $band_rows $port_buffer_rows [expr {$port_buffer_rows + $port_flop_rows - 1}]]
place_in_rows $buffers $buffer_rows 1.0
place_in_rows $flops $flop_rows $port_flop_fill
foreach buffer $output_buffers {
    $buffer setDoNotTouch 1
}
puts "port band: [llength $buffers] port buffers in [llength $buffer_rows] rows, [llength $flops] flops in [llength $flop_rows] rows"
