# DETAILED ROUTING OF THE TOP
# From the global routes of 5_1_groute: fill, detailed routing, then a check of the antennas, with rounds of
# diodes where it finds some.
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Plain fill cells only, placed before detailed routing, because the kit's decap cells break M1.b.
filler_placement $fill_cells

# DETAILED ROUTING
detailed_route \
    -output_drc $build_dir/5_route.drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ANTENNAS
set round 0
while {[check_antennas -report_file $build_dir/5_route.antenna.rpt] && $round < 2} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    detailed_route \
        -output_drc $build_dir/5_route.drc.rpt \
        -verbose 1
    incr round
}

global_connect
estimate_parasitics -global_routing
check_placement -verbose
check_supplies
report_stage 5_route
save_stage $::env(STAGE_OUTPUT)
