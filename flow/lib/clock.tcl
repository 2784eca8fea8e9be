source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# CLOCK TREE
source flow/$block/clock.tcl
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Port delays follow the tree from here on, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold buffers and legalization move cells, so setup is repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
check_constraints
check_supplies
report_stage 4_cts
save_stage $::env(STAGE_OUTPUT)

# The placement estimates of each corner as SPEF (4_cts_slow.spef, 4_cts_fast.spef), for the flat checks on the tree
estimate_parasitics -placement -spef_file $build_dir/4_cts.spef
