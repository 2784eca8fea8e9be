set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# VIEWS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [regexp -all -inline {\S+} $::env(MACRO_LEFS)] {
    read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [regexp -all -inline {\S+} $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [regexp -all -inline {\S+} $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
}

# Every stage reads the database of the stage before, or the netlist at the floorplan.
proc load_stage {input} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_verilog $input
        link_design $::block
    }
    read_constraints
    source $::platform/setRC.tcl
    set_max_fanout 8 [current_design]
}

# A stage after the clock tree sets ::clock_tree_built before it reads the SDC, so that port delays count from the
# mean clock arrival of the tree.
proc read_constraints {} {
    puts "sdc: begin"
    foreach sdc [regexp -all -inline {\S+} $::env(SDC)] {
        read_sdc $sdc
    }
    puts "sdc: end"
}

# A block can add its own steps to a stage in flow/BLOCK/NAME.tcl.
proc source_hook {name} {
    set hook flow/$::block/$name.tcl
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}

proc save_stage {output} {
    write_db $output.tmp
    file rename -force $output.tmp $output
}

# FLOW CHECKS
# A stage fails on an unconstrained endpoint, an unclocked register, a combinational loop, an illegal placement or
# a supply pin left off the grid. Warnings from reading the SDC fail the stage in flow/lib/check_log.
proc check_constraints {{checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}}} {
    sta::redirect_string_begin
    check_setup -verbose {*}$checks
    set found [string trim [sta::redirect_string_end]]
    if {$found ne ""} {
        puts $found
        error "check: constraints leave paths untimed"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$term getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc report_stage {name} {
    sta::redirect_file_begin $::build_dir/$name.timing.txt
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts [format "corner %s: setup %.3f tns %.3f hold %.3f" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set endpoints [all_registers -clock $clock -data_pins]
        if {[llength $endpoints]} {
            puts "worst paths to $clock"
            report_checks -path_delay max -group_path_count 5 -format end -digits 3 -to $endpoints
        }
    }
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    if {[info exists ::clock_tree_built] && [namespace exists ::clock_arrival]} {
        report_clock_arrivals
    }
    report_design_area
    report_cell_usage
    sta::redirect_file_end
}

# Clock arrival at the registers of each clock and corner, clock gates left out, as the sign-off's clock checks count it.
proc report_clock_arrivals {} {
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set corners {}
        dict for {pin times} $pins {
            dict for {corner time} $times {
                dict lappend corners $corner $time
            }
        }
        dict for {corner times} $corners {
            set times [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "clock %s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" $clock $corner \
                [llength $times] [expr {1e9 * [lindex $times 0]}] [expr {1e9 * [lindex $times end]}] [expr {1e9 * $mean}] \
                [expr {1e9 * ([lindex $times end] - [lindex $times 0])}]]
        }
    }
}
