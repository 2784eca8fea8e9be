# GLOBAL ROUTING OF THE TOP
# The top routes in two stages with a database between them, so that detailed routing starts again from the same
# global routes: 5_1_groute (global routes, repair on them, antenna diodes) and 5_route (fill, detailed routing).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The strip right above the partitions' north edge, where their write-data outputs leave them and the repair
# buffers beside those pins stand, overflowed by 188 to 199 on the first global routes of the rebuilt clock stage,
# mostly vertical on Metal4, with Metal4 and Metal5 kept at 15% (runs top_route_13, top_route_15); the router
# suggested 4% (GRT-0704). They are kept at 5% for the top's global routes.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# TRUNK RULES
# The first global routes of top_cts_10 overflowed by 199 in 71 gcells in the strip right above the partitions'
# north edge, where the partition branches of the clock come down to their pins at double width and spacing, and the
# router took the rule off link2_clock to make room (GRT-0273) before giving up (top_route_13). The ECO takes the
# rules off every trunk net anyway and routes them at the default width (flow/tfb_top/eco.tcl, Trunk rules), so
# they go here, before the first global routes.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "route: $ruled nets without their non-default rule"
global_route -congestion_report_file $build_dir/5_1_groute.congestion.rpt -congestion_iterations $route_iterations \
    -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# REPAIR ON GLOBAL ROUTES
# With the parasitics of the global routes the gated core_clk branches to the output band arrive up to 1.6 ns after
# the registers that feed them, and 1,547 endpoints missed hold. Repair in incremental mode reroutes after every
# buffer and had not finished its first pass after 10 minutes, so the repair works on the parasitics of these routes
# and the whole design is routed again afterwards.
# scan_mode and scan_en are buffered with their case analysis lifted, as in the clock stage. The repair keeps
# route_slew_margin and route_cap_margin below the limits: sign-off found fanout buffers 9% and 16% over their
# capacitance limits, on nets that the global routes had left within them (run top_signoff_6). The clock stage's 60%
# on slew had added 1,275 buffers in 24 minutes here and was stopped (run top_route_11).
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $route_hold_margin
repair_timing -setup -setup_margin 0.0
detailed_placement
global_route -congestion_report_file $build_dir/5_1_groute.congestion_repair.rpt \
    -congestion_iterations $route_iterations -verbose
estimate_parasitics -global_routing
report_stage 5_1_repaired

# ANTENNAS
# Diodes on the global routes, with a margin on the ratio, so that detailed routing seldom needs another round.
global_route -start_incremental
repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_groute.congestion_antenna.rpt

global_connect
estimate_parasitics -global_routing
check_placement -verbose
check_supplies
report_stage 5_1_groute
save_stage $::env(STAGE_OUTPUT)
