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
