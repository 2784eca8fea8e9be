# ANTENNA ROUNDS ON THE ROUTED TOP
# From the routed database of a timing ECO round (5_2_eco, 5_4_eco): check the antennas, and in each round put diodes
# where the check finds some and route the changed nets again. The stage's reports take its name (ANTENNA_NAME:
# 5_3_antenna, then 5_5_antenna).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl
source flow/tfb_top/net_names.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set antenna_name [expr {[info exists ::env(ANTENNA_NAME)] ? $::env(ANTENNA_NAME) : "5_3_antenna"}]

# The ECO's global routes may end congested in the strip above the partitions (flow/tfb_top/eco.tcl). Diode repair
# routes globally again, and without -allow_congestion the detailed router then refused those guides with DRT-0352
# (run top_eco_7); the detailed router's violation count and sign-off's DRC and routing checks judge the result.
set round 0
# Two rounds left 5 nets over the ratio (run top_signoff_3), so there are three.
#
# A net that takes a diode keeps none of its wires: the router connects the diode by routing the net afresh from the
# new global route. With the wires kept, the first antenna round after the ECO round that routes every net again
# stopped with DRT-0206 on s_axi_rdata[9], pieces of its Metal5 route not reached from its driver (run top_eco_14).
while {[check_antennas -report_file $build_dir/$antenna_name.rpt] && $round < 3} {
    remove_fillers
    set pins_before [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10 -allow_congestion
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    puts "antenna: round [expr {$round + 1}], $changed nets with new diodes routed again"
    filler_placement $fill_cells
    detailed_route \
        -output_drc $build_dir/$antenna_name.drc.rpt \
        -verbose 1
    incr round
}

global_connect
check_placement -verbose
check_supplies
save_stage $::env(STAGE_OUTPUT)
