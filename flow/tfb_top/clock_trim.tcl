# CLOCK INSERTION TRIM ON THE FINAL ROUTED TOP
# The clock balance stage (flow/tfb_top/clock_balance.tcl) put four delay buffers in front of the partitions' branch
# of core_clk, to lift the partitions into its window below the latest sink of the top. The later ECO rounds moved
# the top's sinks, and on build 29's sign-off netlists and parasitics of both levels the latest core_clk sink was a
# register of u_link2 at 5.100 ns at slow (midway between early and late), just over the specification's 5.1 ns
# insertion delay (project clock report, run top_sta_9), while the top's own latest sink was at 4.804 ns.
#
# This stage measures the partitions as the clock balance stage does (clock pin arrival midway between early and
# late, plus the view's clock tree paths) and, while their latest sink is above insertion_target, takes out the delay
# buffer that drives the root of their branch, one at a time, as long as their earliest sink stays inside the
# balance window below the latest sink of the top. The clock report judges the late arrival, which stood 0.27 to
# 0.28 ns above the midway one on build 29 (top_sta_9: u_link2 4.821 ns midway and 5.100 ns late, the top's
# registers 4.804 and 5.074 ns), and this stage's measure of the partitions' latest sink on the same layout read
# 4.801 ns (run top_trim_1). insertion_target, 4.7 ns midway, so stands for about 4.98 ns late, 0.1 ns under the
# specification's 5.1 ns.
#
# An earlier partition clock takes time from the paths that end in a partition. On build 29 the flat timing of both
# levels had its worst paths from the top's core_rst_sync_n register into u_link2 (+0.010 ns at slow, run top_sta_9),
# through buf_2 fanout buffers of the top that drove 0.16 to 0.24 pF with 0.5 to 0.8 ns of slew, while the timing
# of the top with the partition's view read +0.463 ns on the same path: the view's setup time holds for the slew
# of its characterization, not for 0.5 ns at the pin. So every drive-1, -2 or -4 buffer on a path into a partition
# that has less than link_input_margin of setup slack here, and whose output slew at slow is above
# buffer_slew_limit, becomes a buf_8. The margin is the view's error on that path (0.45 ns) and a little more.
#
# Only the changed nets are routed again (their pins change: a removed buffer, a resized cell), among the kept wires
# of all others, as in the detour stages: globally without extra iterations, then in detail.
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl
source flow/tfb_top/net_names.tcl
set eco_name $::env(ECO_NAME)
source flow/tfb_top/corner_spef.tcl

set insertion_target 4.7
set balance_window 0.60
set link_input_margin 0.6
set buffer_slew_limit 0.3
set strong_buffer sg13g2_buf_8

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]

set masters [dict create]
foreach inst [$chip getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$chip getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The SDC is read once, after the first extraction, as the ECO rounds read it; a second reading after a buffer is
# taken out would define every clock again.
proc load_timing {} {
    estimate_parasitics -placement
    read_corner_spefs $::env(TRIM_SPEF)
}
load_timing
read_constraints
report_stage ${eco_name}_before

# MEASURE
# Arrival of core_clk at a pin in ns at slow, midway between early and late, as sign-off's clock checks count it.
proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} {
        error "clock trim: core_clk does not reach $pin at the slow corner"
    }
    return [expr {1e9 * [dict get $times core_clk slow]}]
}

# The partition view's min and max clock tree paths of core_clk at slow.
proc view_paths {} {
    foreach lib [regexp -all -inline {\S+} $::env(MACRO_LIBS_SLOW)] {
        if {![string match *tfb_link* [file tail $lib]]} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        set pattern {pin\("core_clk"\) \{.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}
        append pattern {.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}
        if {[regexp $pattern $text -> early late]} {
            return [list $early $late]
        }
    }
    error "clock trim: the partition view has no clock tree paths for core_clk"
}
lassign [view_paths] link_early link_late

set link_pins [lmap inst [$chip getInsts] {
    expr {[[$inst getMaster] getName] eq "tfb_link" ? "[$inst getName]/core_clk" : [continue]}
}]
if {[llength $link_pins] != 4} {
    error "clock trim: [llength $link_pins] partitions found"
}

# The top's core_clk sinks: register and SRAM clock pins that core_clk reaches.
proc top_latest {} {
    set latest -1e9
    foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
        set name [get_full_name $pin]
        set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
        if {[dict exists $times core_clk slow]} {
            set latest [expr {max($latest, 1e9 * [dict get $times core_clk slow])}]
        }
    }
    return $latest
}

proc link_span {} {
    sta::worst_slack_cmd max
    set times [lmap pin $::link_pins {arrival $pin}]
    return [list [expr {[tcl::mathfunc::min {*}$times] + $::link_early}] \
        [expr {[tcl::mathfunc::max {*}$times] + $::link_late}]]
}

sta::worst_slack_cmd max
set top [top_latest]
lassign [link_span] early late
puts [format "clock trim: top sinks up to %.3f ns, partitions from %.3f to %.3f ns at slow (view paths %.3f, %.3f)" \
    $top $early $late $link_early $link_late]

# The delay buffer in front of the partitions' branch root, or NULL.
proc root_delay_buffer {} {
    set root [[ord::get_db_block] findInst link_clock_root_1]
    if {$root eq "NULL"} {
        error "clock trim: no link_clock_root_1; the tree is not the clock stage's"
    }
    set net [[$root findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    return [expr {[string match clock_balance_* [$inst getName]] ? $inst : "NULL"}]
}

# Takes a buffer out: its loads move to its input net, and it and its output net go.
proc remove_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

set removed {}
while {$late > $insertion_target} {
    set buffer [root_delay_buffer]
    if {$buffer eq "NULL"} {
        puts "clock trim: no delay buffer left in front of the partitions"
        break
    }
    # The step is measured: the buffer's delay and its net's, taken as the arrival difference across it.
    set step [expr {[arrival [[$buffer findITerm X] getName]] - [arrival [[$buffer findITerm A] getName]]}]
    if {$early - $step < $top - $balance_window} {
        puts [format "clock trim: taking out %s (%.3f ns) would put the partitions below the window" \
            [$buffer getName] $step]
        break
    }
    lappend removed [$buffer getName]
    remove_buffer $buffer
    load_timing
    lassign [link_span] early late
    puts [format "clock trim: %s taken out (%.3f ns), partitions from %.3f to %.3f ns" [lindex $removed end] $step \
        $early $late]
}
puts "clock trim: [llength $removed] delay buffers taken out: $removed"

# PATHS INTO THE PARTITIONS
set resized [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $link_input_margin -sort_by_slack]
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match u_link* $end]} {
        continue
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL"} {
            continue
        }
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {![regexp {^sg13g2_buf_[124]$} $master] || [dict exists $resized $name]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $buffer_slew_limit} {
            dict set resized $name [list $master $slew [get_property $path slack] $end]
        }
    }
}
dict for {name entry} $resized {
    lassign $entry master slew slack end
    puts [format "clock trim: %s %s -> %s, slew %.3f ns, on a path of %.3f ns to %s" $name $master $strong_buffer \
        $slew $slack $end]
    replace_cell [get_cells $name] $strong_buffer
}
puts "clock trim: [dict size $resized] buffers resized"
report_stage $eco_name

# PLACEMENT OF RESIZED CELLS
# Old cells are locked while the resized ones are legalized, then released again.
foreach inst [$chip getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# WIRES OF THE CHANGED NETS
set nets {}
foreach net [$chip getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend nets $net
        puts "clock trim: $name routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "clock trim: [llength $nets] nets to route again"
if {[llength $nets]} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.05
    global_route -congestion_report_file $build_dir/$eco_name.congestion.rpt -congestion_iterations 0 \
        -allow_congestion -verbose
    filler_placement $fill_cells
    detailed_route \
        -output_drc $build_dir/$eco_name.drc.rpt \
        -verbose 1
} else {
    filler_placement $fill_cells
}

global_connect
check_placement -verbose
check_supplies
save_stage $::env(STAGE_OUTPUT)
