set block $::env(CHECK_BLOCK)
set layout $::env(CHECK_LAYOUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $kit/sg13g2_sram/lef/*.lef] {
    read_lef $lef
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
source flow/$block/setup.tcl
source flow/$block/targets.tcl

set chip [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$chip getDbUnitsPerMicron])}]
set failures 0

proc verdict {check ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $check: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# OUTLINE AND UTILIZATION
set die [$chip getDieArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
lassign $target_outline target_width target_height
verdict outline [expr {abs($width - $target_width) <= $target_outline_tolerance && abs($height - $target_height) <= $target_outline_tolerance}] \
    [format "%.2f x %.2f um, target %s x %s um" $width $height $target_width $target_height]

set core [$chip getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
set cell_area 0.0
set outside 0
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] / $micron * [$master getHeight] / $micron}]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set utilization [expr {$core_area > 0 ? $cell_area / $core_area : 0.0}]
lassign $target_utilization lowest highest
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# KEEP-OUTS
set intruders $outside
foreach keepout $target_keepouts {
    lassign [lmap value $keepout {expr {round($value * $micron)}}] x0 y0 x1 y1
    foreach inst [$chip getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 && ![[$inst getMaster] isBlock]} {
            incr intruders
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$outside cells outside the core, [expr {$intruders - $outside}] in [llength $target_keepouts] keep-outs"

# MACROS
set wrong {}
foreach inst [$chip getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set expected ""
    foreach {pattern orientation} $target_macro_orientations {
        if {[string match $pattern [$inst getName]]} {
            set expected $orientation
            break
        }
    }
    if {$expected ne [$inst getOrient]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
verdict macros [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "every macro as planned"}]

# PINS
proc pin_side {box die} {
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    return $side
}

set misplaced {}
set top_signal_layer [lindex [split $signal_layers -] end]
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$chip getBTerms] {
    set name [$bterm getName]
    foreach {pattern side} $target_pin_sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set found [pin_side $box $die]
            if {$side ne "any" && $found ne $side} {
                lappend misplaced "$name on the $found edge"
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] eq "SIGNAL" && $level > $top_routing} {
                lappend high "$name on [[$box getTechLayer] getName]"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend high "$name on [[$box getTechLayer] getName]"
            }
        }
        if {[llength [$pin getBoxes]] == 0} {
            lappend misplaced "$name unplaced"
        }
    }
}
verdict pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lsort -unique $misplaced] ", "] : "[llength [$chip getBTerms]] ports on their edges"}]

# PORT BAND
# Every port of the band leaves or enters through a buffer of its stated drive under its pin, and the flop that
# launches an output, or a flop that an input reaches through buffers alone, stands within the band's distance.
# Synchronizer stages are not counted.
proc pin_distance {bterm inst} {
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) / 2.0}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax])) / 2.0}]
    return [expr {($dx + $dy) / $::micron}]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Flops on a net, and behind the buffers that it drives.
proc net_flops {net} {
    set flops {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal]} {
            continue
        }
        if {[is_flop $inst]} {
            lappend flops $inst
        } elseif {[is_buffer $inst]} {
            lappend flops {*}[net_flops [[$inst findITerm X] getNet]]
        }
    }
    return $flops
}

source flow/lib/synchronizers.tcl

set far {}
set band_ports 0
set band_buffer_worst 0.0
set band_flop_worst 0.0
if {![info exists port_buffers]} {
    lappend far "no port buffers are set for $block"
} else {
    foreach bterm [$chip getBTerms] {
        set name [$bterm getName]
        set drive ""
        foreach {pattern master} $port_buffers {
            if {[string match $pattern $name]} {
                set drive $master
                break
            }
        }
        if {$drive eq ""} {
            continue
        }
        incr band_ports
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend far "$name on no net"
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [net_driver $net]
        } else {
            set loads [lmap term [$net getITerms] {$term getInst}]
            set buffer [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
        }
        if {$buffer eq "" || ![is_buffer $buffer]} {
            lappend far "$name has no port buffer"
            continue
        }
        if {[[$buffer getMaster] getName] ne $drive} {
            lappend far "$name through [[$buffer getMaster] getName], not $drive"
        }
        set distance [pin_distance $bterm $buffer]
        set band_buffer_worst [expr {max($band_buffer_worst, $distance)}]
        if {$distance > $target_port_buffer_distance} {
            lappend far [format "%s buffer %.1f um from its pin" $name $distance]
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set launch [net_driver [[$buffer findITerm A] getNet]]
            while {$launch ne "" && [is_buffer $launch]} {
                set launch [net_driver [[$launch findITerm A] getNet]]
            }
            if {$launch eq "" || ![is_flop $launch]} {
                lappend far "$name is not launched by a flop"
                continue
            }
            set flops [list $launch]
        } else {
            set flops [net_flops [[$buffer findITerm X] getNet]]
            if {[llength $flops] > $port_first_flop_limit} {
                set flops {}
            }
        }
        foreach flop $flops {
            if {[synchronizer_stage $flop]} {
                continue
            }
            set distance [pin_distance $bterm $flop]
            set band_flop_worst [expr {max($band_flop_worst, $distance)}]
            if {$distance > $target_port_flop_distance} {
                lappend far [format "%s flop %s %.1f um from its pin" $name [$flop getName] $distance]
            }
        }
    }
}
verdict ports [expr {[llength $far] == 0 && $band_ports > 0}] [format \
    "%d band ports, buffers within %.1f um (limit %.0f), flops within %.1f um (limit %.0f)%s" $band_ports \
    $band_buffer_worst $target_port_buffer_distance $band_flop_worst $target_port_flop_distance \
    [expr {[llength $far] ? ", [join [lrange $far 0 9] {, }][expr {[llength $far] > 10 ? " and [expr {[llength $far] - 10}] more" : ""}]" : ""}]]

# ROUTING LAYERS
set limits [open signoff/$block.limits.toml]
set text [read $limits]
close $limits
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $text -> locked_top
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $text -> locked_supply
set settings_ok [expr {$top_signal_layer eq $locked_top && $supply_pin_layer eq $locked_supply}]
verdict layers [expr {$settings_ok && [llength $high] == 0}] \
    "signals to $top_signal_layer and supply pins on $supply_pin_layer, locked $locked_top and $locked_supply[expr {[llength $high] ? ", wrong: [join $high {, }]" : ""}]"

# SCAN CHAINS
# A chain is followed from its scan_in port through each flop's SCD and Q, and through any repair buffer between.
proc next_flop {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCD"} {
            return [$term getInst]
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set result [next_flop [[$inst findITerm X] getNet]]
            if {$result ne ""} {
                return $result
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return 1
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm X] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set chains 0
set problems {}
set lengths {}
for {set chain 0} {$chain < $target_chain_count} {incr chain} {
    set port [$chip findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] missing"
        continue
    }
    set length 0
    set flop [next_flop [$port getNet]]
    set last ""
    while {$flop ne "" && $length <= $target_chain_length + 1} {
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
        set flop [next_flop $net]
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    if {$length > $target_chain_length} {
        lappend problems "chain $chain holds $length flops"
    }
    if {[string match *stage1* [$last getName]]} {
        lappend problems "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr chains
}
# Timing repair may upsize a scan flop, so every size of the scan twin counts.
set twin_family [regsub {_[0-9]+$} $scan_twin {_*}]
set flops [llength [lsearch -all -glob [lmap inst [$chip getInsts] {[$inst getMaster] getName}] $twin_family]]
set chained [tcl::mathop::+ 0 {*}$lengths]
if {$chained != $flops} {
    lappend problems "$chained of $flops scan flops on chains"
}
verdict chains [expr {$chains == $target_chain_count && [llength $problems] == 0}] \
    "$chains of $target_chain_count chains, lengths [join $lengths /], at most $target_chain_length[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"

if {$failures} {
    puts "check_placed: $failures checks failed"
    exit 1
}
puts "check_placed: every check passed"
