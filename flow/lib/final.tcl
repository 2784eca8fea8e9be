source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)

# FINAL DATABASE
# Written before extraction, which drops the router's patches from the database.
global_connect
check_supplies
set output $::env(STAGE_OUTPUT)
write_def [file rootname [file rootname $output]].def
write_verilog -remove_cells $fill_cells [file rootname [file rootname $output]].v
save_stage $output

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
