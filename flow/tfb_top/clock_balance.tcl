# CLOCK BALANCE ON THE ROUTED TOP
# The clock stage balances core_clk on placement estimates (flow/tfb_top/clock.tcl). On the extraction of the routed top
# of build 27 the band trunks still ended within 0.1 ns of each other, but the band splits did not: the split routes of
# band 0, the band right above the partitions, found no free Metal5 track along the band's middle and climbed up to 240
# um north to cross (clock_band0_split1_0_2_net: 0.34 pF against 0.14 pF for the same split in band 4). The top's
# registers came out in bands, band 0 latest (to 4.448 ns at slow) and band 4 earliest (from 3.576 ns), with the SRAMs
# from 3.526 ns: core_clk skew 0.921 ns against the specification's 0.8 ns, on the project's clock report with the
# flow's nominal extraction of build 27's routed top. A trial of this stage on that database, before it had the branch
# level (run top_clock_balance_1), put 58 delay buffers in 23 columns and in front of the partitions, routed 71 nets
# again with 0 violations in 7 min, and the same report read skew 0.614 ns and insertion 4.686 ns on its extraction.
# With the branch level the stage's own measure on that database finds no branch to move and one SRAM more
# (top_clock_balance_2, measure only). The first two ECO rounds route every net again, so the stage runs after them, on
# the wires that the later rounds keep.
#
# Every core_clk sink of the top (register or SRAM clock pin) and each partition is measured at the slow corner on
# the extraction, midway between early and late arrival as sign-off's clock checks count it; a partition counts from
# its clock pin plus its view's min and max clock tree paths. The latest sink sets the top of a window of
# balance_window ns. A group whose earliest sink falls below the window gets delay buffers of clock_delay_step in
# front of it, as many as fill the gap and no more than keep its latest sink at or under the window's top:
#   - a column of a band: in front of the last split buffer that feeds the column, so that the split buffer still
#     drives the column's wires;
#   - a branch of a column: in front of its last branch buffer;
#   - an SRAM: in front of its leaf buffer;
#   - the partitions: in front of the root of their branch, as in the clock stage.
# Columns go first, then branches, then SRAMs and partitions, each level measured again after the one before. New nets
# are timed on placement estimates until they are routed. Only the nets whose pins change are routed again; every other
# net keeps its wires.
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl
source flow/tfb_top/net_names.tcl
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_5_clock"}]
source flow/tfb_top/corner_spef.tcl

# The window keeps 0.2 ns of the specification's 0.8 ns for the later rounds' clock pin buffers and for the routes of
# the delay buffers, which are timed here on estimates. Three rounds a level: a round counts from its measure, and
# its buffers' delays differ a little from clock_delay_step.
set balance_window 0.60
set balance_rounds 3

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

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

proc signal_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# EMPTY COLUMNS
# The clock stage builds a tap in the middle of every column of every band, whether or not the column holds a core_clk
# sink. On build 28's RTL (the descriptor queue's tail page register) column 7 of band 0 holds none, and its last
# split buffer, clock_band0_split3_7_1, drove only its own output pin (run top_clock_balance_4 stopped on it). A tree
# buffer that drives no input pin, and any tree buffer left so by the ones removed before it, is removed here, before
# the extraction is read: it has no sink to balance and would only load its feeding split. The feeding net's pins
# change, so it is routed again with the others below. The extraction still names the removed cells; the reader
# passes over them.
proc tree_loads {net} {
    return [lmap iterm [signal_loads $net] {
        expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
}
set empty_buffers {}
while 1 {
    set found {}
    foreach inst [$chip getInsts] {
        if {![regexp {^clock_(band\d+_(trunk|split)\S*|branch_\d+)$} [$inst getName]]} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || ![llength [tree_loads $net]]} {
            lappend found $inst $net
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {inst net} $found {
        lappend empty_buffers [$inst getName]
        if {$net ne "NULL"} {
            foreach iterm [signal_loads $net] {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
puts "clock balance: [llength $empty_buffers] tree buffers without a sink removed: [lsort $empty_buffers]"

estimate_parasitics -placement
read_corner_spefs $::env(ECO_SPEF)
read_constraints
report_stage ${eco_name}_before

# The core_clk sinks below a net: register and SRAM clock pins, through buffers and clock gates. Antenna diodes end
# nothing and are passed over.
proc sinks_below {net} {
    set found {}
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] in {CLK A_CLK} && ![string match *lgcp* $master]} {
            lappend found [$iterm getName]
        } elseif {[set next [output_net $inst]] ne "NULL"} {
            lappend found {*}[sinks_below $next]
        }
    }
    return $found
}

# Arrival of core_clk at a pin in ns at the slow corner, midway between early and late.
proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} {
        error "clock balance: core_clk does not reach $pin at the slow corner"
    }
    return [expr {1e9 * [dict get $times core_clk slow]}]
}

proc span {pins} {
    set times [lmap pin $pins {arrival $pin}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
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
    error "clock balance: the partition view has no clock tree paths for core_clk"
}
lassign [view_paths] link_early link_late

# GROUPS
# Columns: a split buffer whose output feeds no further split buffer. Branches: a branch buffer whose output feeds no
# further branch buffer, so that a column whose branches spread is balanced below its tap too. SRAMs: their leaf
# buffers. Partitions: the root of their branch.
proc last_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        set deeper [lmap iterm [signal_loads [output_net $inst]] {
            expr {[regexp $pattern [[$iterm getInst] getName]] ? 1 : [continue]}
        }]
        if {![llength $deeper]} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set columns [last_of {^clock_band\d+_split\d+_\d+_\d+$}]
set branches [last_of {^clock_branch_\d+$}]
set srams [lmap inst [$chip getInsts] {
    expr {[regexp {^clock_sram\d+_leaf$} [$inst getName]] ? [$inst getName] : [continue]}
}]
set link_pins [lmap inst [$chip getInsts] {
    expr {[[$inst getMaster] getName] eq "tfb_link" ? "[$inst getName]/core_clk" : [continue]}
}]
if {![llength $columns] || ![llength $branches] || [llength $srams] != 12 || [llength $link_pins] != 4
        || [$chip findInst link_clock_root_1] eq "NULL"} {
    error "clock balance: found [llength $columns] columns, [llength $branches] branches, [llength $srams] SRAM\
        leaves, [llength $link_pins] partitions; the tree is not the clock stage's"
}
puts "clock balance: [llength $columns] columns, [llength $branches] branches, [llength $srams] SRAMs,\
    [llength $link_pins] partitions"

# The axi_clk tree has branch buffers of the same name; its branches stay as they are.
proc reached_by_core_clk {pin} {
    return [dict exists [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1] core_clk slow]
}
sta::worst_slack_cmd max
set group_sinks [dict create]
foreach name [concat $columns $branches $srams] {
    set pins [sinks_below [output_net [$chip findInst $name]]]
    if {![llength $pins]} {
        error "clock balance: no register or SRAM below $name"
    }
    if {[reached_by_core_clk [lindex $pins 0]]} {
        dict set group_sinks $name $pins
    }
}
set branches [lmap name $branches {expr {[dict exists $group_sinks $name] ? $name : [continue]}}]
puts "clock balance: [llength $branches] branches on core_clk"

# The earliest and latest sink of each group of the tree, and of the partitions.
proc group_spans {} {
    sta::worst_slack_cmd max
    set spans [dict create]
    dict for {name pins} $::group_sinks {
        dict set spans $name [span $pins]
    }
    set pins [lmap pin $::link_pins {arrival $pin}]
    dict set spans link_clock_root_1 [list [expr {[tcl::mathfunc::min {*}$pins] + $::link_early}] \
        [expr {[tcl::mathfunc::max {*}$pins] + $::link_late}]]
    return $spans
}

proc report_spans {label spans} {
    set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $spans] {lindex $entry 0}]]
    set latest [tcl::mathfunc::max {*}[lmap entry [dict values $spans] {lindex $entry 1}]]
    puts [format "clock balance: %s, sinks from %.3f to %.3f ns at slow, skew %.3f ns" $label $earliest $latest \
        [expr {$latest - $earliest}]]
    return [list $earliest $latest]
}

# Puts count delay buffers in front of the instance's clock input, beside it.
set balance_buffers 0
proc delay_in_front {name count} {
    set inst [[ord::get_db_block] findInst $name]
    set pin [$inst findITerm A]
    lassign [$pin getAvgXY] found x y
    set x [expr {$x / double($::micron)}]
    set y [expr {$y / double($::micron)}]
    for {set stage 0} {$stage < $count} {incr stage} {
        incr ::balance_buffers
        insert_buffer -load_pins [list [$pin getName]] -buffer_cell $::clock_delay_buffer \
            -location [list [expr {$x - 3.0 * ($stage + 1)}] $y] \
            -buffer_name clock_balance_$::balance_buffers -net_name clock_balance_net_$::balance_buffers
        [$pin getNet] setSigType CLOCK
    }
}

proc lift {name span top} {
    lassign $span earliest latest
    set gap [expr {$top - $::balance_window - $earliest}]
    if {$gap <= 0} {
        return 0
    }
    set count [expr {int(ceil($gap / $::clock_delay_step))}]
    set room [expr {int(floor(($top - $latest) / $::clock_delay_step))}]
    set count [expr {min($count, $room)}]
    if {$count > 0} {
        delay_in_front $name $count
        puts [format "clock balance: %s from %.3f to %.3f ns, %d delay buffers" $name $earliest $latest $count]
    }
    return [expr {max($count, 0)}]
}

# Columns first, then branches, then SRAMs and the partitions, each level measured again after the one before it.
# The window's top stays the latest sink of the first measurement.
set top ""
foreach {level names} [list columns $columns branches $branches "SRAMs and partitions" \
        [concat $srams link_clock_root_1]] {
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set spans [group_spans]
        lassign [report_spans "$level, round $round" $spans] earliest latest
        if {$top eq ""} {
            set top $latest
        }
        set added 0
        foreach name $names {
            incr added [lift $name [dict get $spans $name] $top]
        }
        if {!$added} {
            break
        }
    }
}
report_spans "balanced" [group_spans]
puts "clock balance: $balance_buffers delay buffers"

# PLACEMENT OF NEW CELLS
# Old cells are locked while the new ones are legalized, then released again.
foreach inst [$chip getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
report_stage $eco_name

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
puts "clock balance: [dict size $nets] nets to route again"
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
