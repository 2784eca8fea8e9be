set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# ONE CORNER
set liberty [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$liberty.lib
set macro_libs MACRO_LIBS_[string toupper $corner]
if {[info exists ::env($macro_libs)]} {
    foreach lib [regexp -all -inline {\S+} $::env($macro_libs)] {
        read_liberty $lib
    }
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::timing_view 1
puts "sdc: begin"
foreach sdc [regexp -all -inline {\S+} $::env(SDC)] {
    read_sdc $sdc
}
puts "sdc: end"
read_spef $build_dir/6_final.spef

# VIEWS
write_timing_model -library_name ${block}_$corner -cell_name $block $view_dir/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    file copy -force $build_dir/6_final.v $view_dir/$block.v
    file copy -force $build_dir/6_final.spef $view_dir/$block.spef
}
