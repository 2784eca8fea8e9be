# SHIFT-MODE HOLD REPAIR ON THE ROUTED TOP
# The first session of the timing ECO (flow/tfb_top/eco.tcl starts it). A session holds one mode's constraints, and
# the other stages repair in the functional mode only. In shift mode every flop runs on scan_clk, and the axi_clk
# registers, whose tree is shorter, clock up to 0.7 ns before the mean arrival that the port delays count from: on
# the clock stage of the rebuilt top, hold at the outputs in shift mode missed by up to 0.594 ns at slow (scan_out[47]
# and s_axi_rdata, trial top_shift_1). This session repairs hold with the shift mode's SDC on the routed top and
# writes the names of the cells it adds and of the nets whose pins it changes, so that the functional session treats
# them as its own changes (legalized, their nets routed again).
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl
source flow/tfb_top/net_names.tcl
source flow/tfb_top/corner_spef.tcl

# As in the functional session.
set eco_shift_hold_margin 0.05

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
remove_fillers
set_dont_use $dont_use
set chip [ord::get_db_block]

set insts_before [dict create]
foreach inst [$chip getInsts] {
    dict set insts_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$chip getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

estimate_parasitics -placement
if {[info exists ::env(ECO_SPEF)]} {
    read_corner_spefs $::env(ECO_SPEF)
    # The port delays count from the register whose clock arrives nearest the tree's mean (at_mean_arrival in the
    # SDC), chosen when the SDC is read. Read with the stage's database, before the parasitics, it chose a register at
    # 1.967 ns at fast, where sign-off, which reads its SDC with the extraction loaded, chose one at 1.859 ns: hold
    # from axi_rst_n read +0.06 ns here and -0.0125 ns at sign-off (run top_signoff_7). The SDC is read again with
    # the extraction loaded, and this session then reads -0.050 ns on that path.
    read_constraints
}
report_stage ${eco_name}_shift_before
repair_timing -hold -hold_margin $eco_shift_hold_margin
report_stage ${eco_name}_shift

set new_insts {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [[$inst getMaster] getName]} {
        lappend new_insts $name
    }
}
set changed_nets {}
foreach net [$chip getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed_nets $name
    }
}
puts "eco shift: [llength $new_insts] new or resized cells, [llength $changed_nets] changed nets"
set out [open $::env(SHIFT_CHANGES).tmp w]
puts $out [list $new_insts $changed_nets]
close $out
file rename -force $::env(SHIFT_CHANGES).tmp $::env(SHIFT_CHANGES)
save_stage $::env(STAGE_OUTPUT)
