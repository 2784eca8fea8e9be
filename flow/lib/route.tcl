source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# GLOBAL ROUTING
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route.congestion_repair.rpt

# FILL
# Plain fill cells only, placed before detailed routing, because the kit's decap cells break M1.b.
filler_placement $fill_cells

# DETAILED ROUTING
detailed_route \
    -output_drc $build_dir/5_route.drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ANTENNAS
# Diodes go on the detailed routes, because on the global routes of this partition the check had not finished after
# 15 minutes. Fill makes way for them and comes back, and the changed nets are routed again. A round can leave a
# few nets, so up to three rounds are run.
set round 0
while {[check_antennas -report_file $build_dir/5_route.antenna.rpt] && $round < 3} {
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
