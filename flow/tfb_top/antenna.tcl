# ANTENNA ROUNDS ON THE ROUTED TOP
# From the routed database of a timing ECO round (5_2_eco, 5_4_eco): check the antennas, and in each round put diodes
# where the check finds some and route the changed nets again. The stage's reports take its name (ANTENNA_NAME:
# 5_3_antenna, then 5_5_antenna).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set antenna_name [expr {[info exists ::env(ANTENNA_NAME)] ? $::env(ANTENNA_NAME) : "5_3_antenna"}]

# The ECO's global routes may end congested in the strip above the partitions (flow/tfb_top/eco.tcl). Diode repair
# routes globally again, and without -allow_congestion the detailed router then refused those guides with DRT-0352
# (run top_eco_7); the detailed router's violation count and sign-off's DRC and routing checks judge the result.
set round 0
# Two rounds left 5 nets over the ratio (run top_signoff_3), so there are three.
while {[check_antennas -report_file $build_dir/$antenna_name.rpt] && $round < 3} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10 -allow_congestion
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
