source scripts/flat_design.tcl

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

# UNTIMED ENDPOINTS
# A register or port left unconstrained in the flat netlist means a level's constraints did not reach it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set unchecked [string trim [sta::redirect_string_end]]

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

sta::redirect_file_begin $report
puts "flat timing of tfb_top, mode $mode, corner $corner"
puts "clock trees: $tree"
puts "parasitics: $parasitics"
puts "annotation: [join [split $annotation \n] {, }]"
puts ""
puts [format "setup WNS %.3f ns TNS %.3f ns" $setup_wns $setup_tns]
puts [format "hold  WNS %.3f ns TNS %.3f ns" $hold_wns $hold_tns]
puts ""
if {$unchecked ne ""} {
    puts $unchecked
    puts ""
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3
sta::redirect_file_end

set verdict PASS
set reasons {}
if {$setup_wns < 0} {
    lappend reasons "setup WNS [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
    lappend reasons "hold WNS [format %.3f $hold_wns] ns"
}
if {$unchecked ne ""} {
    lappend reasons "untimed endpoints or loops (see $report)"
}
if {[llength $reasons]} {
    set verdict FAIL
}
puts [format "%s flat %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f%s" $verdict $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]]
exit [expr {$verdict ne "PASS"}]
