# REPEATERS PUT BACK BESIDE THEIR DRIVERS
# Each ECO round (flow/tfb_top/eco.tcl) puts a buf_8 beside a drive-1 or drive-2 cell whose output slew on the
# extracted routes exceeds 1.5 ns (long_route_buffer_N), and then legalizes its new cells with every old cell locked.
# In the strip above the partitions the old cells stand at about 97% of the rows within 20 um (73% within 40 um), so a
# locked legalization finds no gap of a buf_8's 6.24 um near the driver. On build 28 the fifth round's repeater for
# the nand2_1 _55477_ (link 2's descriptor queue, at x 2212.8, y 816.5 um) landed 144 um north of it, and the nand2_1
# drove the route there: 0.193 pF at 1.8 ns of slew. All 27 paths that missed setup in that round's final database
# ran through it (worst -0.785 ns at slow on the flow's extraction, 6_final.timing.txt of build 28's first final).
#
# This stage moves every such repeater that stands more than repeater_distance um from its driver back beside it,
# frees the old cells within repeater_window um of that place so that the legalizer may shift them to open a gap,
# and keeps every other cell locked. The nets whose pins move are routed again among the kept wires of all others,
# as in the ECO rounds, and an antenna stage follows (5_13_antenna).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl
source flow/tfb_top/net_names.tcl
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_12_repeaters"}]

set repeater_distance 20.0
set repeater_window 25.0

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set pins_before [dict create]
foreach net [$chip getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The repeaters far from their drivers, and the place beside each driver (one row up, as the ECO round asked).
set targets {}
foreach inst [$chip getInsts] {
    if {![regexp {^long_route_buffer_\d+$} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq ""} {
        error "repeaters: [$inst getName] has no driver on its input"
    }
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($micron)}]
    if {$distance > $repeater_distance} {
        set to_x $dx
        set to_y [expr {$dy + round(3.78 * $micron)}]
        puts [format "repeaters: %s stands %.1f um from its driver %s (%s), moved beside it" [$inst getName] \
            $distance [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
        lappend targets $inst $to_x $to_y
    }
}
puts "repeaters: [expr {[llength $targets] / 3}] repeaters moved"

# WEAK DRIVERS ON THE EXTRACTION
# With an extraction of the input (ECO_SPEF), the stage also puts a buf_8 beside each drive-1 or drive-2 cell whose
# output slew at slow exceeds weak_slew ns, as the ECO rounds do, and places it by the same windows. On build 28 the
# first pass of this stage (5_12_repeaters) shifted the nand2_1 _66409_ by 3 um, and its 330 um net to the
# descriptor queue's tail_page[7], routed again among the kept wires of the strip above the partitions, read
# 0.529 pF and 4.9 ns of slew: setup -1.983 ns at slow on the flow's final extraction. The second pass
# (5_14_repeaters) runs on the extraction of the first pass's result.
set weak_slew 1.5
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    source flow/tfb_top/corner_spef.tcl
    estimate_parasitics -placement
    read_corner_spefs $::env(ECO_SPEF)
    read_constraints
    sta::worst_slack_cmd max
    set weak 0
    foreach net [$chip getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
                || ![regexp {_[12]$} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pin [sta::find_pin [$driver getName]]
        if {$pin eq "" || [get_property $pin slew_max] < $weak_slew} {
            continue
        }
        set slew [get_property $pin slew_max]
        lassign [[$driver getInst] getLocation] dx dy
        incr weak
        set name ${eco_name}_buffer_$weak
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {$dx / double($micron)}] [expr {$dy / double($micron) + 3.78}]] \
            -buffer_name $name -net_name ${eco_name}_net_$weak
        puts [format "repeaters: %s drives %s at %.2f ns of slew, a buf_8 beside it" [[$driver getInst] getName] \
            [$net getName] $slew]
        # The new buffer is the driver's only load now, whatever name insert_buffer gave it.
        set inst ""
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_8"} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            error "repeaters: no buf_8 found behind [[$driver getInst] getName]"
        }
        lappend targets $inst $dx [expr {$dy + round(3.78 * $micron)}]
    }
    puts "repeaters: $weak weak drivers with a buf_8 beside them"
}

# PLACEMENT
# Cells within the window of a target stay free; every other placed cell is locked while the legalizer runs.
set window [expr {round($repeater_window * $micron)}]
set free {}
foreach {inst to_x to_y} $targets {
    $inst setLocation $to_x $to_y
    $inst setPlacementStatus PLACED
}
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach {target to_x to_y} $targets {
        if {abs($x - $to_x) <= $window && abs($y - $to_y) <= $window} {
            set near 1
            break
        }
    }
    if {$near} {
        lappend free $inst
    } else {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach {inst to_x to_y} $targets {
    lassign [$inst getLocation] x y
    puts [format "repeaters: %s placed %.1f um from the place asked" [$inst getName] \
        [expr {(abs($x - $to_x) + abs($y - $to_y)) / double($micron)}]]
}
check_placement -verbose

# WIRES OF THE CHANGED NETS
set nets [dict create]
foreach net [$chip getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repeaters: [llength $free] cells free in the windows, [dict size $nets] nets to route again"
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# As in the ECO rounds (flow/tfb_top/eco.tcl): Metal4 and Metal5 at 5%, and the global routes may end congested in
# the strip above the partitions; the detailed router's violation count and sign-off's DRC and routing checks judge.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_report_file $build_dir/$eco_name.congestion.rpt -congestion_iterations $route_iterations \
    -allow_congestion -verbose
filler_placement $fill_cells
set out [open $build_dir/$eco_name.nets.txt w]
foreach name [lsort [dict keys $nets]] {
    puts $out "$name [llength [[dict get $nets $name] getBTerms]]"
}
close $out
write_db $build_dir/${eco_name}_global.odb

set ::env(ECO_ROUTE_ALL) 0
source flow/tfb_top/eco_route.tcl
