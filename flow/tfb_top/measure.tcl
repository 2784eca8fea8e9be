# TIMING OF A ROUTED CANDIDATE
# Setup, hold, slew and capacitance of a routed database on its own extraction, read with sign-off's RC scaling and
# the SDC read again after the parasitics, as the ECO rounds read them (flow/tfb_top/eco.tcl).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

source flow/tfb_top/net_names.tcl
source flow/tfb_top/corner_spef.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
estimate_parasitics -placement
read_corner_spefs $::env(MEASURE_SPEF)
read_constraints
report_stage $eco_name

set slow [sta::find_scene slow]
set out [open $::env(STAGE_OUTPUT) w]
puts $out [format "setup %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $out [format "tns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $out [format "hold %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts $out "slew [sta::max_slew_violation_count]"
puts $out "capacitance [sta::max_capacitance_violation_count]"
close $out
