source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
# buffer_ports and repair_design pass over an input held by case analysis, so the scan enable would drive every
# scan flop from its pin. Its case analysis is lifted until repair_design has built its buffer tree.
if {[info exists scan_enable]} {
    unset_case_analysis [get_ports $scan_enable]
}
buffer_ports
source_hook place_pre
global_placement -density $place_density -timing_driven -routability_driven -skip_io
estimate_parasitics -placement

# SCAN CHAINS
if {[info exists scan_chains]} {
    source flow/scan/stitch.tcl
    estimate_parasitics -placement
}

# REPAIR AND LEGALIZE
# A block may give the repair margins below its slew and capacitance limits in place_repair_margins.
if {[info exists place_repair_margins]} {
    repair_design {*}$place_repair_margins
} else {
    repair_design
}
if {[info exists scan_enable]} {
    read_constraints
}
source_hook place_repaired
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
check_constraints
check_supplies
report_stage 3_place
save_stage $::env(STAGE_OUTPUT)
