source scripts/flat_design.tcl

set report $::env(GRAY_REPORT)
set max_delay 4.0                      ;# ns, launching clock pin to first stage
set max_spread 1.0                     ;# ns, between the bits of one bus
set max_read 8.68                      ;# ns, FIFO entry to read register

# The spread counts both clock trees, so a level without its tree cannot be judged.
if {$mode ne "func" || $tree ne "both"} {
    fail "gray $corner: needs the functional mode and both clock trees (mode $mode, trees $tree)"
}

# The two clocks of a crossing are asynchronous, so every query between them notes that they share no period.
suppress_msg 1010

sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]

# BUSES
# The FIFO's two Gray pointers and its reset handshake each cross in one multi-bit synchronizer, whose first stages
# are indexed (stage1[i]). Any other indexed first stage is reported as a bus too.
set expected {
    u_fifo_read.u_write_sync         {{write pointer} rx}
    u_fifo_write.u_read_sync         {{read pointer} core}
    u_fifo_read.u_reset_half.u_sync  {{reset handshake to core_clk} rx}
    u_fifo_write.u_reset_half.u_sync {{reset handshake to rx_clk} core}
}

# Worst bounded path into a pin as its data arrival (ns) and its pins from the clock source on. Path ends die at the
# next timing query, so their figures are copied out first.
proc worst_bounded {pin} {
    set worst {}
    foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 20 -endpoint_path_count 20] {
        if {[$end is_path_delay] && (![llength $worst] || 1e9 * [$end data_arrival_time] > [lindex $worst 0])} {
            set worst [list [expr {1e9 * [$end data_arrival_time]}] [lreverse [[$end path] pins]]]
        }
    }
    return $worst
}

# The clock pin at which a path enters one of the registers, or "" when it starts elsewhere.
proc launch_pin {pins registers} {
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $registers $cell]} {
            return [expr {[get_property $pin is_register_clock] ? $pin : ""}]
        }
    }
    return ""
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc local_name {name} {
    return [regsub {^u_link\d+/} $name {}]
}

# DELAY AND SPREAD
# Delay is the datapath from the launching clock pin to D, as the 4.0 ns bound measures it. Relative arrival is when
# the bit reaches D against its capturing flop's clock (launching clock arrival plus delay less capturing clock
# arrival), and its spread across the bits of a bus is the spread of the bus.
set lines {}
set summary {}
set misses {}
set sections 0
set worst_delay {0.0 {}}
set worst_spread {0.0 {}}
set worst_read {0.0 {}}

foreach link $links {
    set inst u_link$link
    set crossing [dict get $crossings $inst]
    set domains [dict create \
        rx [names_of [dict get $crossing rx_registers]] \
        core [names_of [dict get $crossing core_registers]]]
    set clocks [dict create rx rx_clk$link core core_clk]

    set buses {}
    foreach cell [dict get $crossing stages] {
        if {[regexp {^u_link\d+/(.+)\.stage1\[(\d+)\]} [get_full_name $cell] -> bus bit]} {
            dict set buses $bus $bit $cell
        }
    }
    set order [dict keys $expected]
    foreach bus [lsort [dict keys $buses]] {
        if {$bus ni $order} {
            lappend order $bus
        }
    }

    foreach bus $order {
        if {[dict exists $expected $bus]} {
            lassign [dict get $expected $bus] title from
        } else {
            set title "bus $bus"
            set from ""
        }
        if {![dict exists $buses $bus]} {
            lappend misses "$inst: no $title ($bus)"
            continue
        }
        set bits [dict get $buses $bus]
        set indices [lsort -integer [dict keys $bits]]
        if {[llength $indices] < 2 || [lindex $indices end] != [llength $indices] - 1} {
            lappend misses "$inst $title: first stages of bits $indices only"
        }

        # Launching domain of a bus found by name alone is the one its bit 0 starts in.
        if {$from eq ""} {
            set first [dict get $bits [lindex $indices 0]]
            set path [worst_bounded [get_pins -of_objects $first -filter "lib_pin_name == D"]]
            foreach side {rx core} {
                if {[llength $path] && [launch_pin [lindex $path 1] [dict get $domains $side]] ne ""} {
                    set from $side
                }
            }
            if {$from eq ""} {
                lappend misses "$inst $title: no bounded path from either clock"
                continue
            }
        }
        set to [expr {$from eq "rx" ? "core" : "rx"}]

        set rows {}
        foreach bit $indices {
            set stage [dict get $bits $bit]
            set path [worst_bounded [get_pins -of_objects $stage -filter "lib_pin_name == D"]]
            set launch [expr {[llength $path] ? [launch_pin [lindex $path 1] [dict get $domains $from]] : ""}]
            set capture [clock_pin $stage]
            if {![dict exists [dict get $domains $to] [get_full_name $stage]]} {
                lappend misses "$inst $title bit $bit: first stage not clocked by [dict get $clocks $to]"
                continue
            }
            if {$launch eq "" || $capture eq ""} {
                lappend misses "$inst $title bit $bit: no bounded path from [dict get $clocks $from]"
                continue
            }
            set delay [lindex $path 0]
            set launch_arrival [get_property $launch arrival_max_rise]
            set capture_arrival [get_property $capture arrival_max_rise]
            set relative [expr {$launch_arrival + $delay - $capture_arrival}]
            set start [string range [get_full_name $launch] 0 [expr {[string last / [get_full_name $launch]] - 1}]]
            lappend rows [list $bit [local_name $start] $launch_arrival $delay $capture_arrival $relative]
        }
        if {![llength $rows]} {
            continue
        }

        set longest [lindex [lsort -real -decreasing -index 3 $rows] 0]
        set early [lindex [lsort -real -index 5 $rows] 0]
        set late [lindex [lsort -real -decreasing -index 5 $rows] 0]
        set spread [expr {[lindex $late 5] - [lindex $early 5]}]
        set verdict [expr {[lindex $longest 3] <= $max_delay && $spread <= $max_spread ? "met" : "MISSED"}]

        lappend lines "" "$inst $title ($bus), [dict get $clocks $from] to [dict get $clocks $to], [llength $rows] bits"
        lappend lines [format "  %3s  %-52s %7s %7s %7s %8s" bit "launching flop" launch delay capture relative]
        foreach row $rows {
            lassign $row bit start launch_arrival delay capture_arrival relative
            lappend lines [format "  %3d  %-52s %7.3f %7.3f %7.3f %8.3f%s" $bit $start $launch_arrival $delay \
                $capture_arrival $relative [expr {$delay > $max_delay ? "  over" : ""}]]
        }
        set worst [format "worst bit %d: delay %.3f ns (limit %.1f), spread %.3f ns, bits %d to %d (limit %.1f)" \
            [lindex $longest 0] [lindex $longest 3] $max_delay $spread [lindex $early 0] [lindex $late 0] $max_spread]
        lappend lines "  $worst: $verdict"
        lappend summary [format "  %-8s %-30s %4d %8.3f %6d %8.3f  %s" $inst $title [llength $rows] \
            [lindex $longest 3] [lindex $longest 0] $spread $verdict]
        if {$verdict ne "met"} {
            lappend misses "$inst $title $worst"
        }
        if {[lindex $longest 3] > [lindex $worst_delay 0]} {
            set worst_delay [list [lindex $longest 3] "$inst $title bit [lindex $longest 0]"]
        }
        if {$spread > [lindex $worst_spread 0]} {
            set worst_spread [list $spread "$inst $title"]
        }
        if {[dict exists $expected $bus]} {
            incr sections
        }
    }

    # FIFO READ DATA
    # Each read register input is bounded from the FIFO entries that reach it.
    set reads [dict get $crossing fifo_reads]
    set entries [names_of [dict get $crossing fifo_entries]]
    if {![llength $reads] || ![dict size $entries]} {
        lappend misses "$inst: no FIFO read data found"
        continue
    }
    set rows {}
    foreach pin $reads {
        set path [worst_bounded $pin]
        set launch [expr {[llength $path] ? [launch_pin [lindex $path 1] $entries] : ""}]
        if {$launch eq ""} {
            lappend misses "$inst FIFO read [local_name [get_full_name $pin]]: no bounded path from an entry"
            continue
        }
        set start [string range [get_full_name $launch] 0 [expr {[string last / [get_full_name $launch]] - 1}]]
        lappend rows [list [local_name [get_full_name $pin]] [local_name $start] [lindex $path 0]]
    }
    if {![llength $rows]} {
        continue
    }
    set rows [lsort -dictionary -index 0 $rows]
    set longest [lindex [lsort -real -decreasing -index 2 $rows] 0]
    set verdict [expr {[lindex $longest 2] <= $max_read ? "met" : "MISSED"}]
    lappend lines "" "$inst FIFO read data, rx_clk$link to core_clk, [llength $rows] bits"
    lappend lines [format "  %-44s %-36s %7s" "read register input" "launching entry" delay]
    foreach row $rows {
        lassign $row end start delay
        lappend lines [format "  %-44s %-36s %7.3f%s" $end $start $delay [expr {$delay > $max_read ? "  over" : ""}]]
    }
    set worst [format "worst %s: delay %.3f ns (limit %.2f)" [lindex $longest 0] [lindex $longest 2] $max_read]
    lappend lines "  $worst: $verdict"
    lappend summary [format "  %-8s %-30s %4d %8.3f %6s %8s  %s" $inst "FIFO read data" [llength $rows] \
        [lindex $longest 2] "" "" $verdict]
    if {$verdict ne "met"} {
        lappend misses "$inst FIFO read data $worst"
    }
    if {[lindex $longest 2] > [lindex $worst_read 0]} {
        set worst_read [list [lindex $longest 2] "$inst [lindex $longest 0]"]
    }
    incr sections
}

set wanted [expr {[llength $links] * ([dict size $expected] + 1)}]
if {$sections != $wanted} {
    lappend misses "$sections of $wanted sections complete"
}

# REPORT
file mkdir [file dirname $report]
set output [open $report w]
puts $output "Gray-bus report of tfb_top, corner $corner, u_link0 to u_link3 each in its place"
puts $output "netlists: tfb_link $::env(LINK_NETLIST), tfb_top $::env(TOP_NETLIST)"
puts $output "parasitics: $parasitics"
puts $output "annotation: [join [split $annotation \n] {, }]"
puts $output "clocks: propagated through both levels' trees"
puts $output "limits: delay $max_delay ns and spread $max_spread ns for a Gray bus, $max_read ns for FIFO read data"
puts $output "Figures are in ns with the constraints' 5% late derate. Delay runs from the launching clock pin to D."
puts $output "Launch and capture are the two flops' clock arrivals. Relative is launch + delay - capture, and its range"
puts $output "over the bits of a bus is the bus's spread."
puts $output [join $lines \n]
puts $output ""
puts $output "Summary, corner $corner"
puts $output [format "  %-8s %-30s %4s %8s %6s %8s  %s" instance bus bits longest bit spread verdict]
puts $output [join $summary \n]
puts $output ""
set figures [format "longest %.3f ns (%s), spread %.3f ns (%s), FIFO read %.3f ns (%s)" \
    [lindex $worst_delay 0] [lindex $worst_delay 1] [lindex $worst_spread 0] [lindex $worst_spread 1] \
    [lindex $worst_read 0] [lindex $worst_read 1]]
if {[llength $misses]} {
    puts $output "FAIL gray $corner: [join $misses {; }]"
} else {
    puts $output "PASS gray $corner: $sections sections, $figures"
}
close $output
exit [expr {[llength $misses] > 0}]
