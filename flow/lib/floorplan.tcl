source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

load_stage $::env(STAGE_INPUT)

# OUTLINE, TRACKS AND PINS
source flow/$block/floorplan.tcl

# SCAN FLOPS
if {[info exists scan_twin]} {
    source flow/scan/replace.tcl
}

# POWER GRID
source flow/$block/power.tcl

# Scan data inputs stay open until the chains are stitched after global placement.
check_constraints {-no_clock -loops -generated_clocks}
check_supplies

sta::redirect_file_begin $build_dir/2_floorplan.cells.txt
report_cell_usage
report_design_area
sta::redirect_file_end
save_stage $::env(STAGE_OUTPUT)
