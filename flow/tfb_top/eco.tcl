# TIMING ECO ON THE ROUTED TOP
# Repair on extracted parasitics of the routed database. Cells that were there stay where they are; the nets of new,
# moved and resized cells get new global routes, and detailed routing then routes every signal net again from the
# global routes (flow/tfb_top/eco_route.tcl). Ahead of the repair come the edits that the extracted timing of the
# routed top called for (run record top_closure, Timing ECO).
#
# The stage runs twice. The first round (5_2_eco) starts from the routed database; the nets that it changes are
# timed on placement estimates and routed afterwards, and on sign-off's extraction of its result a few of them came
# out far longer than estimated (run top_signoff_5). The second round (5_4_eco) repeats the stage on the routed
# database of the first, after its antenna rounds, with that database's own extraction. ECO_NAME names the round's
# files and ECO_SETUP_MARGIN sets its setup margin.
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

source flow/tfb_top/net_names.tcl
source flow/tfb_top/corner_spef.tcl

# SHIFT-MODE HOLD
# A session holds one mode's constraints, so hold in shift mode is repaired first, in a session of its own
# (flow/tfb_top/eco_shift.tcl) on the routed database with the shift mode's SDC. This session goes on from its
# database, and counts the cells that it added and the nets whose pins it changed among its own changes.
set shift_sdc [string map {tfb_top_func.sdc tfb_top_shift.sdc} $::env(SDC)]
if {$shift_sdc eq $::env(SDC)} {
    error "eco: no functional-mode SDC in '$::env(SDC)' to swap for the shift mode's"
}
set shift_odb $build_dir/${eco_name}_shift.odb
set shift_changes $build_dir/${eco_name}_shift.changes
set shift_log $build_dir/${eco_name}_shift.log
file delete -force $shift_odb $shift_changes
set func_env [list $::env(SDC) $::env(STAGE_OUTPUT)]
set ::env(SDC) $shift_sdc
set ::env(STAGE_OUTPUT) $shift_odb
set ::env(SHIFT_CHANGES) $shift_changes
if {[catch {exec [info nameofexecutable] -exit -no_init flow/tfb_top/eco_shift.tcl >& $shift_log} message]} {
    error "eco: the shift-mode session failed ($message), see $shift_log"
}
if {[catch {exec flow/lib/check_log $shift_log} message]} {
    error "eco: the shift-mode session's log fails its check: $message"
}
lassign $func_env ::env(SDC) ::env(STAGE_OUTPUT)
set in [open $shift_changes r]
lassign [read $in] shift_insts shift_nets
close $in
puts "eco: the shift-mode session added or resized [llength $shift_insts] cells and changed [llength $shift_nets] nets"

set ::clock_tree_built 1
load_stage $shift_odb
rename_buffer_nets
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets that the repair adds or changes are timed on placement estimates until they are routed. After top_eco_5 the
# repair had read +0.056 ns on them, and its worst path, through new fanout buffers of the read mux, read -0.425 ns
# on the extraction of the routed result (nominal capacitance, run top_rc_1). Setup repair keeps 0.15 ns in hand in
# the first round. After top_eco_9 it had read +0.152 ns, and on sign-off's extraction the paths through nets that
# it had changed read down to -0.231 ns, leaving aside four nets that the router had detoured (run top_signoff_5):
# the second round, which changes far fewer nets, keeps 0.30 ns.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.15}]
set eco_hold_margin 0.05

# Each net's pins (net_pins, flow/tfb_top/net_names.tcl), and each cell's master, are noted first. Buffer removal,
# cloning and pin swaps change nets whose cells stay, so a net keeps its wires only if its pins and their cells are
# all unchanged; the first run of this stage kept such wires and the router stopped on 36 broken nets (DRT-0206).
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
foreach name $shift_insts {
    dict unset masters $name
}
# The shift-mode session named its changed nets before rename_buffer_nets above, which may have renamed them.
foreach name $shift_nets {
    dict unset pins_before $name
    dict unset pins_before ${name}_net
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

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
}

# TRUNK RULES
# The trunks were routed at double width and spacing. Diode repair routes globally again, and with the rules on, the
# router dropped the rule of axi_clk_trunk_4 and then failed on another net with a heap underflow (GRT-0183, run
# top_eco_2). Taking the rules off between detailed routing and the antenna rounds instead left 8 trunk nets open at
# sign-off, with Metal4 and Metal5 pieces under the minimum area (run top_signoff_2). So the rules go here, and the
# trunks lose their wires and are routed again at the default width with the other changed nets. Global routing now
# takes the rules off before the first routes (flow/tfb_top/global_route.tcl), so on such a database none is left.
set trunks {}
foreach net [$chip getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        lappend trunks $net
    }
}
puts "eco: [llength $trunks] trunk nets without their rule"

# CLOCK MUX DELAYS
# The delay buffers that balance axi_clk against core_clk stand in front of the clock mux's functional input, so
# scan_clk passes them by in shift mode, and there the axi_clk registers ran 2.29 ns ahead of the core_clk ones
# (scan_clk port skew, limit 1.2 ns, run top_signoff_1). The chain moves behind the mux, where it serves both modes.
foreach mux {u_axi_clock_mux.u_mux u_core_clock_mux.u_mux} {
    set inst [$chip findInst $mux]
    set a0 [$inst findITerm A0]
    set chain {}
    set net [$a0 getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]
                || [llength [signal_loads $net]] != 1} {
            break
        }
        set chain [linsert $chain 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $chain]} {
        puts "eco: no delay buffers in front of $mux"
        continue
    }
    set first [[lindex $chain 0] findITerm A]
    set feed [$first getNet]
    set chain_out [$a0 getNet]
    set muxed [[$inst findITerm X] getNet]
    set muxed_loads [signal_loads $muxed]
    $a0 disconnect
    $a0 connect $feed
    $first disconnect
    $first connect $muxed
    foreach iterm $muxed_loads {
        $iterm disconnect
        $iterm connect $chain_out
    }
    $chain_out setSigType CLOCK
    puts "eco: [llength $chain] delay buffers moved behind $mux"
}

# CLOCK GATES AWAY FROM THEIR TREES
# A clock gate drives its tree's root, and legalization after the tree left one of them 230 um away: its weak output
# drove 0.25 pF with 0.65 ns of slew at the fast corner, and the 63 latest core_clk registers (5.6 to 5.9 ns at the
# slow corner, run top_route_10) hang below it. A gate more than 100 um from its root moves beside the root.
set moved {}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
foreach gate [$chip getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set loads [signal_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1} {
        continue
    }
    lassign [location $gate] x y
    lassign [location [[lindex $loads 0] getInst]] root_x root_y
    if {abs($root_x - $x) + abs($root_y - $y) > 100.0} {
        $gate setLocation [expr {round($root_x * $micron)}] [expr {round(($root_y - 3.78) * $micron)}]
        lappend moved [$gate getName]
        puts [format "eco: %s moved from (%.1f, %.1f) um to its root at (%.1f, %.1f) um" [$gate getName] $x $y \
            $root_x $root_y]
    }
}

# BUFFER CHAINS
# Setup repair on global routes strung buffers one after another on side paths, up to 40 buf_1 in a row behind a
# partition output (run top_eco_4, u_link1/wr_words[0] to u_core.g_group[2].access_link[1], -2.259 ns). Chains of
# six or more go, and the repair below buffers those paths afresh. The list is never empty when remove_buffers runs,
# since with no names it would take out every buffer.
set chained {}
foreach inst [$chip getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [net_driver $input]
    if {$driver ne "" && [string match rebuffer* [[$driver getInst] getName]]
            && [llength [signal_loads $input]] == 1} {
        continue
    }
    set chain [list $inst]
    while {1} {
        set loads [signal_loads [[[lindex $chain end] findITerm X] getNet]]
        if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        lappend chain [[lindex $loads 0] getInst]
    }
    if {[llength $chain] >= 6} {
        lappend chained {*}[lmap buffer $chain {$buffer getName}]
    }
}
puts "eco: [llength $chained] buffers in chains of six or more"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# PARASITICS
# Extraction drops the router's patches from the database, so the parasitics come from a SPEF extracted in a session
# of its own, read after the edits above (with parasitics loaded, the buffer removal stopped with EST-0104). Nets that
# the edits and the repair change are estimated from placement. With the global router as their source, repair
# stopped on a net whose global route from the database reached only one of its pins (RSZ-0074), and the router's
# incremental mode refuses placement estimates (EST-0104). The changed nets get new global routes afterwards.
#
# Each corner reads its SPEF with sign-off's capacitance unit (flow/tfb_top/corner_spef.tcl).
estimate_parasitics -placement
read_corner_spefs $::env(ECO_SPEF)
# The port delays' reference register is chosen when the SDC is read, so it is read again with the extraction
# loaded, as sign-off reads it (flow/tfb_top/eco_shift.tcl).
read_constraints
report_stage ${eco_name}_before

# OPEN ROUTES
# On build 25's final layout the route of u_link2/wr_data[208] (net link_wr_data[720]) ended in a piece at its diode
# partition_diode_2213 that touched no other piece of the net: the extraction left that pin out of the net's RC
# network, and sign-off's parasitics check failed on it (run top_signoff_7), while the router counted no violation.
# A net whose driver the timer finds partially annotated loses its wires here and is routed again with the changed
# nets. The report's section of such drivers lists each driver on a line with one leading space, and its pins
# outside the network on lines with two.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_nets {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^Found } $line]} {
        set section other
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        # A driver is a port or an instance pin.
        set bterm [$chip findBTerm $driver]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set pin [sta::find_pin $driver]
            if {$pin eq "" || $pin eq "NULL"} {
                error "eco: no pin or port $driver of a partially annotated net"
            }
            set sta_net [$pin net]
            set net [expr {$sta_net eq "" || $sta_net eq "NULL" ? "NULL" : [sta::sta_to_db_net $sta_net]}]
        }
        if {$net eq "NULL"} {
            error "eco: $driver drives a partially annotated net but is on no net"
        }
        lappend open_nets [$net getName]
        puts "eco: $driver drives [$net getName], whose extraction reaches only some of its pins"
    } elseif {$section eq "partial" && ![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
        error "eco: unread line in the parasitic annotation report: '$line'"
    }
}
puts "eco: [llength $open_nets] nets with pins outside their extracted network"

# CLOCK PINS AT THE END OF LONG CLOCK ROUTES
# Sign-off holds every clock pin to 150 ps of slew at the typical corner. Legalization after the tree left some
# registers and clock gates far from the buffer that drives them: on the global routes of the new build, 15 clock
# pins read over 150 ps at typical, worst 396 ps on a register 700 um from its level-6 buffer (trial top_clock_slew_1),
# and after routing the old build 322 pins failed (top_signoff_4). This session loads the slow and fast corners only;
# at slow those pins read 1.16 to 1.66 times their typical slew (top_clock_slew_1), so a register, clock gate or SRAM
# clock pin over 0.17 ns at slow gets a buffer of its own beside it. Partition clock pins, whose names differ, are
# left to the trunks that balance them.
set clock_slew_limit 0.17
set clock_slew_buffers 0
sta::worst_slack_cmd max
foreach net [$chip getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [signal_loads $net] {
        # Clock pins of the kit's flops and clock gates (CLK) and of the SRAMs (A_CLK); buffers, muxes and antenna
        # diodes on the tree have none.
        if {[[$iterm getMTerm] getName] ni {CLK A_CLK}} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || [get_property $pin slew_max] <= $clock_slew_limit} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "eco: no place for clock pin [$iterm getName]"
        }
        set x [expr {$x / double($micron)}]
        set y [expr {$y / double($micron)}]
        incr clock_slew_buffers
        insert_buffer -load_pins [list [$iterm getName]] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
            -buffer_name clock_slew_buffer_$clock_slew_buffers -net_name clock_slew_net_$clock_slew_buffers
        # insert_buffer appends a number to the net name, so the new net is taken from the clock pin.
        [$iterm getNet] setSigType CLOCK
    }
}
puts "eco: $clock_slew_buffers clock pins over $clock_slew_limit ns of slew at slow with a buffer beside them"

# WEAK DRIVERS OF LONG ROUTES
# Some nets came out of detailed routing far longer than their Steiner trees, such as read-mux AOI gates into the
# transport registers: 0.4 pF and 4.2 ns of slew on a net of 525 um between its pins (run top_eco_4). repair_design
# sizes its buffering by the Steiner tree and left them. A drive-1 or drive-2 cell whose output slew on the extracted
# routes exceeds 1.5 ns gets a buf_8 beside it. Drive 2 was added after top_signoff_4, whose worst path ends in a
# nand2_2 and an a21oi_2 with 1.39 and 1.61 ns of slew on 285 and 238 fF at the slow corner.
sta::worst_slack_cmd max
set weak 0
foreach net [$chip getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
            || ![regexp {_[12]$} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set pin [sta::find_pin [$driver getName]]
    if {$pin eq "" || [get_property $pin slew_max] < 1.5} {
        continue
    }
    lassign [location [$driver getInst]] x y
    incr weak
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x [expr {$y + 3.78}]] \
        -buffer_name long_route_buffer_$weak -net_name long_route_net_$weak
}
puts "eco: $weak weak drivers with a buf_8 beside them"

# LONG ROUTES TO FAR LOADS
# A strong driver can still end in a slow edge at the far end of a long route. On build 25's final layout the buf_8
# fanout7767 drove the steering select u_core.g_group[2].access_link[1] to six buffers spread over 2.2 mm of the strip
# above the partitions: 1.13 pF and 4.3 kOhm on sign-off's extraction, and 3.95 ns of slew at the farthest load
# against a limit of 2.51 ns (run top_signoff_7). repair_design sizes such trees on Steiner estimates of about half
# that capacitance and left them. A net with a load over far_load_slew at slow on the extraction has its loads
# grouped by location into groups of at most far_group_span um, and each group that stands more than far_group_span
# from the driver gets buf_8 repeaters at equal steps on the way from the driver to its middle, so that no route of
# the net runs much more than far_group_span.
#
# The fifth round takes 400 um (ECO_FAR_GROUP_SPAN). Four partition outputs there had a load over the slew threshold
# 400 to 500 um from their pins. With 500 um the round changed nothing before its setup repair, and the tool stopped
# with Signal 11 at the repair's first move, in the global router's callbacks, whether that move was a pin swap, a
# rebuffer or a sizing (runs top_eco_21 to top_eco_24). With the repeaters of those four nets in first, the repair
# ran through (top_eco_25).
set far_load_slew 1.5
set far_group_span [expr {[info exists ::env(ECO_FAR_GROUP_SPAN)] ? $::env(ECO_FAR_GROUP_SPAN) : 500.0}]
proc location_groups {loads span} {
    set points [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}] $iterm
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [location_groups [lrange $sorted $half end] $span]]
}
sta::worst_slack_cmd max
set far_nets {}
foreach net [$chip getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    # Partition outputs count as drivers here: their nets run farthest.
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    foreach iterm [signal_loads $net] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "" && $pin ne "NULL" && [get_property $pin slew_max] > $far_load_slew} {
            lappend far_nets $net
            break
        }
    }
}
set far_buffers 0
foreach net $far_nets {
    set driver [net_driver $net]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / double($micron)}]
    set driver_y [expr {$driver_y / double($micron)}]
    set groups [location_groups [signal_loads $net] $far_group_span]
    foreach group $groups {
        set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
        set x [expr {[tcl::mathfunc::max {*}$xs] / 2.0 / $micron + [tcl::mathfunc::min {*}$xs] / 2.0 / $micron}]
        set y [expr {[tcl::mathfunc::max {*}$ys] / 2.0 / $micron + [tcl::mathfunc::min {*}$ys] / 2.0 / $micron}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $far_group_span} {
            continue
        }
        # Repeaters at equal steps from the driver towards the group's middle, the last one driving the group.
        set count [expr {int(ceil($distance / $far_group_span)) - 1}]
        set loads [lmap iterm $group {$iterm getName}]
        for {set step $count} {$step >= 1} {incr step -1} {
            set share [expr {double($step) / ($count + 1)}]
            incr far_buffers
            set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
                -location [list [expr {$driver_x + $share * ($x - $driver_x)}] \
                    [expr {$driver_y + $share * ($y - $driver_y)}]] \
                -buffer_name far_load_buffer_$far_buffers -net_name far_load_net_$far_buffers]
            set loads [list [get_full_name $buffer]/A]
        }
    }
    puts [format "eco: %s (%d loads in %d groups) gets buffers at its far groups" [$net getName] \
        [llength [signal_loads $net]] [llength $groups]]
}
puts "eco: [llength $far_nets] nets with a load over $far_load_slew ns of slew at slow, $far_buffers buffers at far loads"

# SRAM INPUTS OVER THE SLEW THRESHOLD
# Sign-off holds an SRAM input to 0.595 ns of slew at slow. After the second round 23 data inputs of group 1 were over,
# up to 0.851 ns, at the ends of long routes (run top_signoff_6). An SRAM input over sram_slew_threshold at slow gets
# a buf_8 of its own, at its pin's x and just outside the macro's halo on its pin edge. A trial with 0.5 ns left 2 of
# 62 buffered data inputs over the limit once the changed nets were routed (top_eco_trial_1), so the threshold
# keeps a third of the limit for routes that come out longer than their estimates. The buffers are kept out of the
# timing repair below, which would otherwise take off those that no setup path needs.
set sram_slew_threshold 0.40
set sram_halo 10.0
set sram_buffers {}
sta::worst_slack_cmd max
foreach macro [$chip getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro findITerm {A_DIN[0]}] eq "NULL"} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || [get_property $pin slew_max] <= $sram_slew_threshold} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set outward [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? -1 : 1}]
        set edge [expr {$outward < 0 ? [$box yMin] : [$box yMax]}]
        set y [expr {$edge / double($micron) + $outward * ($sram_halo + 2.0)}]
        set name sram_input_buffer_[expr {[llength $sram_buffers] + 1}]
        insert_buffer -load_pins [list [$iterm getName]] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {$x / double($micron)}] $y] -buffer_name $name -net_name sram_input_net
        lappend sram_buffers $name
    }
}
if {[llength $sram_buffers]} {
    set_dont_touch [get_cells $sram_buffers]
}
puts "eco: [llength $sram_buffers] SRAM inputs over $sram_slew_threshold ns of slew at slow with a buf_8 beside them"

# INPUT PORT BUFFERS
# An input port that meets logic with no buffer between gets one beside its pin (flow/tfb_top/place_input_buffers.tcl).
source flow/tfb_top/place_input_buffers.tcl
buffer_bare_inputs sg13g2_buf_4

# REPAIR
# As on the global routes (flow/tfb_top/global_route.tcl): scan_mode and scan_en are buffered with their case
# analysis lifted, and the repair keeps 60% below the slew limit and 20% below the capacitance limits.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 60 -cap_margin 20
read_constraints
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
if {[llength $sram_buffers]} {
    unset_dont_touch [get_cells $sram_buffers]
}

# PLACEMENT OF NEW CELLS
# Old cells are locked while the new ones are legalized, then released again.
set changed {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
            || $name in $moved} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] new, moved or resized cells"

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
foreach net $trunks {
    dict set nets [$net getName] $net
}
foreach name $open_nets {
    set net [$chip findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}

foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The strip right above the partitions' north edge, where their write-data outputs leave them and the repair
# buffers beside those pins stand, overflowed by 188 to 199 on the first global routes of the rebuilt clock stage,
# mostly vertical on Metal4, with Metal4 and Metal5 kept at 15% (runs top_route_13, top_route_15); the router
# suggested 4% (GRT-0704). They are kept at 5% for the top's global routes.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
# On the rebuilt top the ECO's global routes ended with 171 overflow after 30 extra iterations, again in that strip
# (x = 1,400 to 2,300 um, y = 800 to 900 um), and the stage stopped with GRT-0116 (run top_eco_6). The global router
# counts no detailed wires, while the detailed router, which reroutes only the changed nets and sees the wires
# around them, had cleared that strip on the full routing (top_route_16). So the global routes may end congested;
# the detailed router's violation count and sign-off's DRC and routing checks judge the result.
global_route -congestion_report_file $build_dir/$eco_name.congestion.rpt -congestion_iterations $route_iterations \
    -allow_congestion -verbose

# ROUTING
# The nets routed again (with their count of ports) and the database before detailed routing are kept, so that a stop
# of the router can be read, and the routing started again, without the repair before it (run top_eco_12 stopped in
# detailed routing with DRT-0206 on a port net after an hour of the stage).
filler_placement $fill_cells
set out [open $build_dir/$eco_name.nets.txt w]
foreach name [lsort [dict keys $nets]] {
    puts $out "$name [llength [[dict get $nets $name] getBTerms]]"
}
close $out
write_db $build_dir/${eco_name}_global.odb

source flow/tfb_top/eco_route.tcl
