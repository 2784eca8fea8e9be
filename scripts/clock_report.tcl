source scripts/flat_design.tcl

set report $::env(CLOCK_REPORT)
set arrivals_file [file rootname $report].csv
set core_skew 0.8                      ;# ns, every flop and macro of both levels
set core_insertion 5.1                 ;# ns, late arrival at any flop or macro
set rx_skew 0.5                        ;# ns, inside one partition
set rx_insertion 2.7                   ;# ns, from the partition pin

set macro_cells [lmap cell [get_lib_cells [lindex $liberty 1]/*] {get_name $cell}]
set misses {}
set lines {}

# ARRIVALS
# {clock {pin {level kind early late}}}, in ns from the clock's source. Clock gates are no sinks.
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set level [expr {[regexp {^(u_link\d)/} $name -> inst] ? $inst : "top"}]
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_cells ? "macro" : "flop"}]
        dict set found $name [list $level $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    return $found
}

proc middle {entry} {
    return [expr {([lindex $entry 2] + [lindex $entry 3]) / 2}]
}

proc summary {label entries} {
    set middles [lmap entry $entries {middle $entry}]
    set lates [lmap entry $entries {lindex $entry 3}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    return [format "  %-18s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $entries] [tcl::mathfunc::min {*}$middles] \
        $mean [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]]
}

proc heading {} {
    return [format "  %-18s %6s %8s %8s %8s %8s" level sinks earliest mean latest "late max"]
}

# Arrival at a partition pin, taken at the leaf pins that it feeds inside the partition.
proc pin_arrival {inst port} {
    set loads [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $inst/$port]] {
        expr {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" ? $pin : [continue]}
    }]
    if {![llength $loads]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
}

set all_sinks {}
foreach clock {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    dict set all_sinks $clock [sinks $clock]
}

# CORE_CLK ACROSS BOTH LEVELS
set core [dict get $all_sinks core_clk]
lappend lines "" "core_clk, both levels (arrival in ns, midway between early and late)"
if {![get_property [get_clocks core_clk] is_propagated]} {
    lappend lines "  not measured: core_clk is ideal until both levels have a clock tree"
    lappend misses "core_clk is ideal, so its skew and insertion are not measured"
} else {
    lappend lines [heading]
    foreach level {top u_link0 u_link1 u_link2 u_link3} {
        foreach kind {flop macro} {
            set entries [lmap entry [dict values $core] {
                expr {[lindex $entry 0] eq $level && [lindex $entry 1] eq $kind ? $entry : [continue]}
            }]
            if {[llength $entries]} {
                lappend lines [summary "$level ${kind}s" $entries]
            }
        }
    }
    lappend lines [summary "all" [dict values $core]]
    set middles [lmap entry [dict values $core] {middle $entry}]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set insertion [tcl::mathfunc::max {*}[lmap entry [dict values $core] {lindex $entry 3}]]
    set flops [lmap entry [dict values $core] {expr {[lindex $entry 1] eq "flop" ? [middle $entry] : [continue]}}]
    set macros [lmap entry [dict values $core] {expr {[lindex $entry 1] eq "macro" ? [middle $entry] : [continue]}}]
    set offset [expr {[tcl::mathop::+ {*}$macros] / [llength $macros] - [tcl::mathop::+ {*}$flops] / [llength $flops]}]
    lappend lines [format "  skew %.3f ns (limit %.1f), insertion %.3f ns (limit %.1f)" $skew $core_skew $insertion $core_insertion]
    lappend lines [format "  macros %.3f ns from the mean of the flops (planned about -0.4, not judged)" $offset]
    if {$skew > $core_skew} {
        lappend misses [format "core_clk skew %.3f ns" $skew]
    }
    if {$insertion > $core_insertion} {
        lappend misses [format "core_clk insertion %.3f ns" $insertion]
    }
}

# AXI_CLK
lappend lines "" "axi_clk, balanced with core_clk (reported, not judged)"
if {[get_property [get_clocks axi_clk] is_propagated]} {
    lappend lines [heading] [summary "top flops" [dict values [dict get $all_sinks axi_clk]]]
} else {
    lappend lines "  not measured: axi_clk is ideal"
}

# RX_CLK IN EACH PARTITION
foreach link {0 1 2 3} {
    set clock rx_clk$link
    set entries [dict values [dict get $all_sinks $clock]]
    lappend lines "" "$clock in u_link$link, from its partition pin"
    if {![get_property [get_clocks $clock] is_propagated]} {
        lappend lines "  not measured: $clock is ideal"
        lappend misses "$clock is ideal, so its skew and insertion are not measured"
        continue
    }
    lappend lines [heading] [summary "u_link$link flops" $entries]
    set pin [pin_arrival u_link$link rx_clk]
    if {$pin eq ""} {
        lappend misses "u_link$link/rx_clk reaches no pin inside the partition"
        continue
    }
    set middles [lmap entry $entries {middle $entry}]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set insertion [expr {[tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]] - $pin}]
    lappend lines [format "  pin %.3f ns, skew %.3f ns (limit %.1f), insertion from the pin %.3f ns (limit %.1f)" \
        $pin $skew $rx_skew $insertion $rx_insertion]
    if {$skew > $rx_skew} {
        lappend misses [format "%s skew %.3f ns" $clock $skew]
    }
    if {$insertion > $rx_insertion} {
        lappend misses [format "%s insertion %.3f ns" $clock $insertion]
    }
}

# REPORT
file mkdir [file dirname $report]
set output [open $report w]
puts $output "Clock-tree report of tfb_top with u_link0 to u_link3, flat, corner $corner"
puts $output "netlists: $::env(TOP_NETLIST), $::env(LINK_NETLIST)"
puts $output "clock trees: $tree, parasitics: $parasitics"
puts $output [join $lines \n]
puts $output ""
if {[llength $misses]} {
    puts $output "FAIL clocks $corner: [join $misses {; }]"
} else {
    puts $output "PASS clocks $corner"
}
close $output

# The timer's own latency and skew, for the clocks that have a tree.
set propagated [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? $clock : [continue]}}]
if {[llength $propagated]} {
    sta::redirect_file_append_begin $report
    puts ""
    report_clock_latency -clocks $propagated -digits 3
    # This timer's report_clock_skew reads an unset variable when -clocks is given, so it reports every clock.
    report_clock_skew -digits 3
    sta::redirect_file_end
}

set output [open $arrivals_file w]
puts $output "clock,pin,level,kind,early_ns,late_ns"
dict for {clock pins} $all_sinks {
    dict for {pin entry} $pins {
        puts $output [join [list $clock $pin {*}[lmap value $entry {
            expr {[string is double -strict $value] ? [format %.4f $value] : $value}
        }]] ,]
    }
}
close $output

set file [open $report]
puts [read $file]
close $file
exit [expr {[llength $misses] > 0}]
