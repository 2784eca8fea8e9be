# PARASITICS OF THE ROUTED TOP
# For the timing ECO, which reads them instead of extracting in its own session.
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

source flow/tfb_top/net_names.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
