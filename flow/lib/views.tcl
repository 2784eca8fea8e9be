set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The hand-off names the views of the top by mode as well.
set view_mode ""
if {[info exists ::env(VIEW_MODE)]} {
    set view_mode $::env(VIEW_MODE)
}
set name [join [concat $block $view_mode $corner] _]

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

# CONSTRAINTS
# The hand-off's SDC of a mode is written as sign-off reads it, after the parasitics, since the port delays count from
# the clock arrival at a register. For a timing view, write_timing_model would count a clock port's driving cell into
# every arc. The partition's SDC leaves its clock ports undriven in a timing view, but the top's drives every input,
# so there a driving cell reaches the other inputs only.
set spef $build_dir/6_final.spef
if {[info exists ::env(VIEW_SPEF)]} {
    set spef $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SDC)]} {
    read_spef $spef
} else {
    set ::timing_view 1
    rename set_driving_cell set_driving_cell_sdc
    proc set_driving_cell {args} {
        set data_inputs {}
        foreach port [all_inputs -no_clocks] {
            dict set data_inputs [get_full_name $port] 1
        }
        set ports {}
        foreach port [lindex $args end] {
            if {[dict exists $data_inputs [get_full_name $port]]} {
                lappend ports $port
            }
        }
        if {[llength $ports]} {
            set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
        }
    }
}
puts "sdc: begin"
foreach sdc [regexp -all -inline {\S+} $::env(SDC)] {
    read_sdc $sdc
}
puts "sdc: end"

# SDC FOR THE HAND-OFF
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC)
    exit
}

# PARASITICS
# The flow's views read the nominal extraction of the final stage, and the hand-off the extraction of the corner. They
# come after the constraints: read before them, the SDC's port load stayed on each output net under the loads that
# write_timing_model steps through, and every output arc of the partition came out about 0.09 ns slow.
read_spef $spef

# VIEWS
# The abstract is written once, and the flow's own views keep the netlist and parasitics they were written from.
write_timing_model -library_name $name -cell_name $block $view_dir/$name.lib
if {$corner eq "slow" && $view_mode ne "shift"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}
if {$corner eq "slow" && $view_mode eq ""} {
    file copy -force $build_dir/6_final.v $view_dir/$block.v
    file copy -force $build_dir/6_final.spef $view_dir/$block.spef
}
