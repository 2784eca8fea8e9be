# DETAILED ROUTING OF A TIMING ECO ROUND
# The end of flow/tfb_top/eco.tcl, which sources it. It also runs alone on the database that a round keeps before
# detailed routing (build/tfb_top/ECO_NAME_global.odb as STAGE_INPUT), to route again after a stop of the router
# without repeating the repair.
if {![info exists eco_name]} {
    source $::env(FLOW_LIB)/common.tcl
    source flow/$block/setup.tcl
    set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_2_eco"}]
    set ::clock_tree_built 1
    load_stage $::env(STAGE_INPUT)
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# WHOLE ROUTING
# The repair's nets were routed again among the kept wires of all others, and twice the router broke a net that had
# kept its wires: in top_eco_11 (36 nets) and in top_eco_12, where s_axi_rdata[9] kept both its wires and its global
# routes (the same 41 guides before and after the round's global routing, and absent from the round's list of nets
# routed again), and the router stopped after ten passes with DRT-0206, one pin of that net not visited. The full
# routing of the same top from its global routes ends without violations in about half an hour (top_route_24), so
# every signal net of the round is routed afresh from the global routes of the round; the placement, and with it
# every change of the repair, stays as it is.
#
# Routing every net again moves the routes of nets that the round did not touch: on build 25 the extraction after
# the first round read -2.576 ns at slow against -1.456 ns before it (run top_eco_15), and the second round ended at
# -0.392 ns (top_final_25). A third round, with few changes, keeps the wires of every net that it did not change
# (ECO_ROUTE_ALL=0); the net that broke with kept wires in builds 22 to 24 was a 2.2 mm port route that build 25's
# port buffers at the pins no longer have.
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] ? $::env(ECO_ROUTE_ALL) : 1}]
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {$route_all && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr kept
    }
}
if {$route_all} {
    puts "eco: wires of $kept more nets taken off, all routed again"
} else {
    puts "eco: the wires of every net that the round did not change are kept"
}

detailed_route \
    -output_drc $build_dir/$eco_name.drc.rpt \
    -verbose 1

# The stage ends with the routed database. Antenna rounds follow in a stage of their own
# (flow/tfb_top/antenna.tcl): on the rebuilt top the first of them stopped with DRT-0352 after an hour of this stage
# (run top_eco_7), and the stage's routing was lost with its session.
global_connect
check_placement -verbose
check_supplies
save_stage $::env(STAGE_OUTPUT)
