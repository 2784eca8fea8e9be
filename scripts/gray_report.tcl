set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(GRAY_CORNER)
set database $::env(GRAY_ODB)
set spef $::env(GRAY_SPEF)
set tree $::env(GRAY_TREE)
set report $::env(GRAY_REPORT)
set max_delay 4.0                      ;# ns, launching flop to first stage
set max_spread 1.0                     ;# ns, between the bits of one bus

proc fail {message} {
    puts "FAIL gray $::corner: $message"
    exit 1
}

foreach path [list $database $kit/sg13g2_stdcell/lib] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# DESIGN AND CORNER
set liberty [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$liberty.lib
read_db $database

set ::clock_tree_built $tree
set ::env(SIGNOFF_MODE) func
read_sdc sdc/tfb_link.sdc

# The two clocks are asynchronous, so every query between them notes that they share no period.
suppress_message STA 1010
if {$tree} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {$spef ne ""} {
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF yet)"
}

# BUSES
# A bus is the set of indexed first stages (stage1[i]) of one synchronizer instance.
set buses {}
foreach cell [get_cells -quiet *stage1*] {
    if {[regexp {^(.*)stage1\[(\d+)\]} [get_full_name $cell] -> bus bit]} {
        dict set buses [string trimright $bus .] $bit $cell
    }
}
if {![dict size $buses]} {
    fail "no indexed synchronizer first stages in $database"
}

# DELAY OF EACH BIT
# The datapath delay is the arrival at D on the bounded path, which starts at the launching clock pin because the
# bound ignores clock latency. Its spread adds the launching flops' own clock arrival, which the bits do not share.
set lines {}
set misses {}
set directions {}
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set rows {}
    foreach bit [lsort -integer [dict keys $bits]] {
        set data [get_pins -of_objects [dict get $bits $bit] -filter "lib_pin_name == D"]
        # Path ends die at the next timing query, so their figures are copied out first.
        set worst {}
        foreach end [find_timing_paths -to $data -path_delay max -group_path_count 20 -endpoint_path_count 20] {
            if {[$end is_path_delay] && (![llength $worst] || [$end data_arrival_time] > [lindex $worst 0])} {
                set worst [list [$end data_arrival_time] [get_name [$end target_clk]] \
                    [lmap pin [lreverse [[$end path] pins]] {get_full_name $pin}]]
            }
        }
        if {![llength $worst]} {
            lappend misses "$bus bit $bit has no bounded path from the other clock"
            continue
        }
        lassign $worst arrival capture pins
        set launch_clock ""
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [get_property $pin is_register_clock]} {
                set launch_clock $pin
                break
            }
        }
        if {$launch_clock eq ""} {
            lappend misses "$bus bit $bit: no launching register on its path"
            continue
        }
        set start [get_cells -of_objects $launch_clock]
        set latency [expr {$tree ? [get_property $launch_clock arrival_max_rise] : 0.0}]
        set delay [expr {1e9 * $arrival}]
        lappend rows [list $bit [get_full_name $start] $latency $delay [expr {$latency + $delay}] $capture]
    }
    if {![llength $rows]} {
        continue
    }
    set capture [lsort -unique [lmap row $rows {lindex $row 5}]]
    set launch [expr {$capture eq "core_clk" ? "rx_clk" : "core_clk"}]
    dict incr directions "$launch to $capture"
    set delays [lmap row $rows {lindex $row 3}]
    set arrivals [lmap row $rows {lindex $row 4}]
    set longest [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

    lappend lines "" "bus $bus, $launch to $capture, [llength $rows] bits"
    lappend lines [format "  %3s  %-56s %8s %8s %8s" bit "launching flop" clock delay arrival]
    foreach row $rows {
        lassign $row bit start latency delay arrival
        set flag [expr {$delay > $max_delay ? "  over" : ""}]
        lappend lines [format "  %3d  %-56s %8.3f %8.3f %8.3f%s" $bit $start $latency $delay $arrival $flag]
    }
    set verdict [expr {$longest <= $max_delay && $spread <= $max_spread ? "met" : "MISSED"}]
    lappend lines [format "  longest %.3f ns (limit %.1f), spread %.3f ns (limit %.1f): %s" $longest $max_delay \
        $spread $max_spread $verdict]
    if {$verdict ne "met"} {
        lappend misses [format "%s: longest %.3f ns, spread %.3f ns" $bus $longest $spread]
    }
}
foreach direction {"rx_clk to core_clk" "core_clk to rx_clk"} {
    if {![dict exists $directions $direction]} {
        lappend misses "no Gray bus from $direction"
    }
}

# REPORT
file mkdir [file dirname $report]
set output [open $report w]
puts $output "Gray-bus report, corner $corner"
puts $output "database: $database (the layout of u_link0 to u_link3)"
puts $output "parasitics: $parasitics"
puts $output "clocks: [expr {$tree ? {propagated through the tree} : {ideal (no clock tree yet)}}]"
puts $output "delays in ns with the constraints' 5% late derate; clock is the launching flop's clock arrival"
puts $output [join $lines \n]
puts $output ""
if {[llength $misses]} {
    puts $output "FAIL gray $corner: [join $misses {; }]"
} else {
    puts $output "PASS gray $corner: [dict size $buses] buses within $max_delay ns and $max_spread ns spread"
}
close $output

set file [open $report]
puts [read $file]
close $file
exit [expr {[llength $misses] > 0}]
