# DETOURED NETS ROUTED AGAIN
# The ECO rounds route the nets that they change among the kept wires of all others, and the global router's 30
# extra iterations take a few of them far round the full tracks of the strip above the partitions. On build 29 the
# third round routed 306 nets again, and four of them came out 3 to 40 times their previous capacitance: the xnor2_1
# _56124_ drove 0.168 pF where the same net had 0.012 pF, for pins 100 um apart, because its global route ran 200 um
# west and 150 um north of them (run record top_closure, Build 29). Those nets held the worst paths of the round's
# result (top_quick_29_r3).
#
# This stage takes the selected database (5_14_select), lists the nets whose extracted capacitance is far above
# their placement estimate (flow/tfb_top/detour_nets.py), takes their wires off and routes them again: globally
# without extra iterations, so that their routes stay on their short paths where the global router counts a track
# as full, and then in detail among the kept wires, where the detailed router's own rip-up clears what is really
# there. No cell is added, moved or resized. An antenna stage follows each (5_16_antenna, 5_20_antenna).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

source flow/tfb_top/net_names.tcl

# ECO_NAME names the stage's files (5_15_detour, 5_19_detour); flow/tfb_top/corner_spef.tcl reads it too.
set eco_name $::env(ECO_NAME)
set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]

# The estimate and the list, with the extraction of the same database (DETOUR_SPEF).
# The estimate is written for each corner (NAME_slow.spef, NAME_fast.spef), and the slow one is read.
set estimate $build_dir/${eco_name}_estimate
set listing $build_dir/${eco_name}.nets.txt
estimate_parasitics -placement -spef_file $estimate.spef
puts [exec python3 flow/tfb_top/detour_nets.py ${estimate}_slow.spef $::env(DETOUR_SPEF) $listing]
file delete ${estimate}_slow.spef ${estimate}_fast.spef

# Of those, the nets that carry a path within slack_limit of failing setup on the extraction with sign-off's RC
# scaling, or that miss their slew or capacitance limit, are routed again. Most of the listed nets are long routes
# of the whole routing round the macros, which their Steiner estimate does not see, and routing them again would
# not make them shorter.
source flow/tfb_top/corner_spef.tcl
read_corner_spefs $::env(DETOUR_SPEF)
read_constraints
set slack_limit 0.2
set limits_report $build_dir/${eco_name}_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limits_report
set over_limit [dict create]
set in [open $limits_report r]
while {[gets $in line] >= 0} {
    if {[string match {*(VIOLATED)} $line]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            error "detour: no pin [lindex $line 0] for the line '$line' of $limits_report"
        }
        dict set over_limit [get_full_name [get_nets -of_objects $pin]] 1
    }
}
close $in
# The listing names nets without escapes, as detour_nets.py compares them.
set by_name [dict create]
foreach net [$chip getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
}
set nets {}
set in [open $listing r]
while {[gets $in line] >= 0} {
    set name [lindex $line 0]
    if {![dict exists $by_name $name]} {
        error "detour: net $name of $listing is not in the database"
    }
    set net [dict get $by_name $name]
    set name [$net getName]
    # Clock nets keep the routes of the clock stages.
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        puts "detour: $name is a [$net getSigType] net and keeps its wires"
        continue
    }
    set worst 1e9
    set over 0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    set over [dict exists $over_limit [get_full_name [get_nets $name]]]
    if {$worst < $slack_limit || $over} {
        puts [format "detour: %s, %s, worst slack %.3f ns%s" $name [lrange $line 1 2] $worst \
            [expr {$over ? ", over its slew or capacitance limit" : ""}]]
        lappend nets $net
    }
}
close $in
puts "detour: [llength $nets] nets to route again"

if {[llength $nets]} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.05
    global_route -congestion_report_file $build_dir/$eco_name.congestion.rpt -congestion_iterations 0 \
        -allow_congestion -verbose
    detailed_route \
        -output_drc $build_dir/$eco_name.drc.rpt \
        -verbose 1
}

global_connect
check_placement -verbose
check_supplies
save_stage $::env(STAGE_OUTPUT)
