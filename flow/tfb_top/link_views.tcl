# One corner a session: with several corners loaded the fast view takes the slow clock-to-output and hides hold at
# the top.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set liberty [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]

read_db $::env(LINK_ODB)
read_liberty $kit/sg13g2_stdcell/lib/$liberty.lib
source $platform/setRC.tcl

# CLOCKS AND MODE
# No driving cell on the clock ports, because write_timing_model would count it into every arc.
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name rx_clk -period 9.999 [get_ports rx_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
set view $::env(VIEW_DIR)/tfb_link_$corner.lib
write_timing_model -library_name tfb_link_$corner $view.tmp

# The placed partition has no clock tree yet, and the model's clock tree paths would be those of its unbuffered
# clock nets (several ns). Drop them, so that the top times both levels with ideal clocks as the arcs were written.
set input [open $view.tmp]
set output [open $view w]
set group {}
set depth 0
while {[gets $input line] >= 0} {
    if {![llength $group] && ![regexp {^\s*timing\(\) \{} $line]} {
        puts $output $line
        continue
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
        if {![string match *_clock_tree_path* [join $group]]} {
            puts $output [join $group \n]
        }
        set group {}
    }
}
close $input
close $output
file delete $view.tmp
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tfb_link.lef
}
