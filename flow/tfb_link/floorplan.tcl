# OUTLINE
lassign $die_area die_left die_bottom die_right die_top
lassign $core_margins margin_x margin_y
set core_area [list [expr {$die_left + $margin_x}] [expr {$die_bottom + $margin_y}] \
    [expr {$die_right - $margin_x}] [expr {$die_top - $margin_y}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# PINS
# Link inputs enter on the south edge and everything else leaves on the north edge, with the write port in the
# middle so that the top can steer it to any lane.
set pin_pitch 1.44
set pin_size {0.20 1.00}
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]

proc place_row {ports first_x y} {
    set x $first_x
    foreach port $ports {
        place_pin -pin_name $port -layer $::pin_layer -location [list $x $y] -pin_size $::pin_size -force_to_die_boundary
        set x [expr {$x + $::pin_pitch}]
    }
    return $x
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
            lappend names $port
        }
    }
    return $names
}

# South: rx_clk and rx_rst_n between the header and the data.
set south [port_names {rx_header* rx_clk rx_rst_n rx_data*}]
set start [expr {round(($die_width - [llength $south] * $pin_pitch) / 2 / 0.48) * 0.48}]
place_row $south $start 0

# North: control and status on the west, the write port in the middle, scan on the east.
set write_port [port_names {wr_req wr_gnt wr_last wr_words* wr_frame_end wr_orbit* wr_flags* wr_data*}]
set start [expr {round(($die_width - [llength $write_port] * $pin_pitch) / 2 / 0.48) * 0.48}]
place_row $write_port $start $die_height

set control [port_names {core_clk core_rst_sync_n cfg_enable stat_lock evt_*}]
set first [expr {$start - 48.0 - [llength $control] * $pin_pitch}]
place_row $control [expr {round($first / 0.48) * 0.48}] $die_height

set test [port_names {scan_clk scan_mode scan_en scan_in* scan_out*}]
set first [expr {$start + [llength $write_port] * $pin_pitch + 48.0}]
place_row $test [expr {round($first / 0.48) * 0.48}] $die_height
