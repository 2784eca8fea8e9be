source scripts/flat_design.tcl

set report $::env(LINK_REPORT)
set rx_skew 0.5                        ;# ns, every rx_clk register of one partition
set misses {}
set lines {}

proc middle_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Worst slack from a port and the register it reaches, copied out before the next query ends the path.
proc worst_from {port side} {
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
        if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
            set worst [list [$end slack] [get_full_name [$end pin]]]
        }
    }
    return $worst
}

foreach link {0 1 2 3} {
    set clock rx_clk$link
    if {![get_property [get_clocks $clock] is_propagated]} {
        lappend misses "$clock is ideal, so the input registers' clock is not known (no tree in the partition)"
        continue
    }

    # PATHS FROM THE PINS
    set ports [get_ports [list rx_data$link* rx_header$link*]]
    if {[llength $ports] != 66} {
        lappend misses "link $link has [llength $ports] data and header pins, not 66"
    }
    set rows {}
    set registers {}
    foreach port $ports {
        set setup [worst_from $port max]
        set hold [worst_from $port min]
        if {![llength $setup] || ![llength $hold]} {
            lappend misses "[get_full_name $port] reaches no timed register"
            continue
        }
        set register [file dirname [lindex $setup 1]]
        dict set registers $register 1
        lappend rows [list [get_full_name $port] [expr {1e9 * [lindex $setup 0]}] [expr {1e9 * [lindex $hold 0]}] $register]
    }
    if {![llength $rows]} {
        continue
    }

    # INPUT REGISTERS ON THE BALANCED TREE
    # An input register on an early branch of the tree would stretch the rx_clk skew of the partition beyond 0.5 ns,
    # so each one must lie within 0.5 ns of every other register of the tree.
    set inputs {}
    set others {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [file dirname [get_full_name $pin]]
        if {[dict exists $registers $name]} {
            dict set inputs $name [middle_arrival $pin]
        } else {
            lappend others [middle_arrival $pin]
        }
    }
    set earliest [tcl::mathfunc::min {*}$others]
    set latest [tcl::mathfunc::max {*}$others]
    set input_times [dict values $inputs]
    set all_times [concat $others $input_times]
    set skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
    set off_tree [dict filter $inputs script {name time} {expr {$time < $latest - $rx_skew || $time > $earliest + $rx_skew}}]

    set setups [lmap row $rows {lindex $row 1}]
    set holds [lmap row $rows {lindex $row 2}]
    lappend lines "" "link $link, $clock at the pin, [llength $rows] pins into [dict size $inputs] registers"
    lappend lines [format "  setup slack %.3f to %.3f ns, hold slack %.3f to %.3f ns" [tcl::mathfunc::min {*}$setups] \
        [tcl::mathfunc::max {*}$setups] [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds]]
    lappend lines [format "  input registers clocked at %.3f to %.3f ns, the other %d registers at %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$input_times] [tcl::mathfunc::max {*}$input_times] [llength $others] $earliest $latest]
    lappend lines [format "  rx_clk skew with the input registers %.3f ns (limit %.1f)" $skew $rx_skew]
    lappend lines [format "  %-16s %8s %8s  %s" pin setup hold register]
    foreach row $rows {
        lassign $row port setup hold register
        set flag [expr {$setup < 0 || $hold < 0 ? "  MISSED" : ""}]
        if {[dict exists $off_tree $register]} {
            append flag "  OFF TREE"
        }
        lappend lines [format "  %-16s %8.3f %8.3f  %s%s" $port $setup $hold $register $flag]
    }
    if {[tcl::mathfunc::min {*}$setups] < 0} {
        lappend misses [format "link %d setup slack %.3f ns" $link [tcl::mathfunc::min {*}$setups]]
    }
    if {[tcl::mathfunc::min {*}$holds] < 0} {
        lappend misses [format "link %d hold slack %.3f ns" $link [tcl::mathfunc::min {*}$holds]]
    }
    if {[dict size $off_tree]} {
        lappend misses [format "link %d: %d input registers off the balanced tree, skew %.3f ns" $link [dict size $off_tree] $skew]
    }
}

# REPORT
file mkdir [file dirname $report]
set output [open $report w]
puts $output "Link inputs of tfb_top, flat, corner $corner: rx_data and rx_header against rx_clk<i> at the pin"
puts $output "input delay 4.5 ns max and 1.0 ns min, from the top's SDC"
puts $output "netlists: $::env(TOP_NETLIST), $::env(LINK_NETLIST)"
puts $output "clock trees: $tree, parasitics: $parasitics"
puts $output [join $lines \n]
puts $output ""
if {[llength $misses]} {
    puts $output "FAIL link inputs $corner: [join $misses {; }]"
} else {
    puts $output "PASS link inputs $corner"
}
close $output
puts [lindex [split [string trim [exec tail -1 $report]] \n] end]
exit [expr {[llength $misses] > 0}]
