# INPUT PORT BUFFERS
# Sign-off wants a buffer between each input port and the logic behind it. buffer_ports gives every input one before
# global placement, but the scan chains are stitched after it (flow/scan/stitch.tcl) and connect scan_in[N] straight
# to the chain's first flop. On build 25's final layout scan_in[32] and scan_in[33] met the SCD pins of their first
# flops with nothing between (run top_signoff_7); the other chains' inputs had a hold or repair buffer in front by
# chance. An input port whose net reaches a load other than a buffer, delay cell, antenna diode or partition pin gets a
# buffer of its own beside its pin. Read by flow/tfb_top/place_repaired.tcl after the repair, and by the timing ECO
# (flow/tfb_top/eco.tcl) for layouts placed before this step.
proc buffer_bare_inputs {cell} {
    set chip [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$chip getCoreArea]
    set inset 5.0
    set count 0

    # Clock ports are left to the clock stage: before it their nets are still plain signal nets.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$chip getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [$bterm getName] in $clock_ports} {
            continue
        }
        set bare {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(buf_|dlygate|antenna)} [$master getName]]} {
                continue
            }
            lappend bare [$iterm getName]
        }
        if {![llength $bare]} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set x [expr {min(max($x, [$core xMin] / double($micron) + $inset), [$core xMax] / double($micron) - $inset)}]
        set y [expr {min(max($y, [$core yMin] / double($micron) + $inset), [$core yMax] / double($micron) - $inset)}]
        incr count
        insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
            -buffer_name input_port_buffer_$count -net_name input_port_net_$count
        puts [format "input buffers: %s met %s with no buffer; %s at (%.1f, %.1f) um" [$bterm getName] \
            [join $bare ", "] input_port_buffer_$count $x $y]
    }
    puts "input buffers: $count input ports given a buffer beside their pin"
    return $count
}
