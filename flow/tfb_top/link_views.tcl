# One corner a session: with several corners loaded the fast view takes the slow clock-to-output and hides hold at
# the top.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set liberty [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]

read_db $::env(LINK_ODB)
read_liberty $kit/sg13g2_stdcell/lib/$liberty.lib

# CONSTRAINTS AND PARASITICS
# The partition's own SDC, with the tree built and no driving cell on the clock ports, because write_timing_model
# would count that cell into every arc. Its case analysis on scan_mode and scan_en is taken off, so that the clock
# muxes pass both clocks and the views serve both of the top's modes: every pin gets its arcs against core_clk or
# rx_clk and against scan_clk. Each mode's SDC at the top stops the other mode's clocks at the partitions' clock
# pins. Written in the functional mode only, the views timed the scan pins against core_clk and rx_clk in shift mode
# too, and the top's shift mode missed setup by 14.76 ns on them (run top_signoff_3).
set ::clock_tree_built 1
set ::timing_view 1
read_sdc sdc/tfb_link.sdc
unset_case_analysis [get_ports {scan_mode scan_en}]
# CI writes views from the placed partition, which has no parasitics yet. Sign-off times the slow corner with the
# extracted capacitance scaled by 1.12 and the fast corner by 0.88, in the partition's own run too, so each view
# reads a copy of the extraction with that unit (run top_rc_1).
if {[info exists ::env(LINK_SPEF)] && $::env(LINK_SPEF) ne ""} {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set in [open $::env(LINK_SPEF) r]
    set spef $::env(VIEW_DIR)/tfb_link_$corner.spef
    set out [open $spef w]
    while {[gets $in line] >= 0 && ![string match {\*C_UNIT *} $line]} {
        puts $out $line
    }
    if {$line ne "*C_UNIT 1 PF"} {
        error "views: no capacitance unit of 1 PF in $::env(LINK_SPEF)"
    }
    puts $out "*C_UNIT $scale PF"
    fcopy $in $out
    close $in
    close $out
    read_spef $spef
}

# VIEWS
# The arcs count from the partition's clock pins, with its tree inside them, and the clock tree paths give the
# insertion delay that the top's tree allows for.
write_timing_model -library_name tfb_link_$corner -cell_name tfb_link $::env(VIEW_DIR)/tfb_link_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tfb_link.lef
}
