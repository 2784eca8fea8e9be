# TIMING ECO ON THE ROUTED TOP
# Repair on extracted parasitics of the routed database. Cells that were there stay where they are, so only the nets
# of new and resized cells lose their wires, and the router patches them in.
source $::env(FLOW_LIB)/common.tcl
source flow/$block/setup.tcl

source flow/tfb_top/net_names.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
rename_buffer_nets
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set chip [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Extraction drops the router's patches from the database, so the parasitics come from a SPEF extracted in a session
# of its own. Nets that repair changes are estimated from placement. With the global router as their source, repair
# stopped on a net whose global route from the database reached only one of its pins (RSZ-0074), and the router's
# incremental mode refuses placement estimates (EST-0104). The changed nets get new global routes afterwards.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage 5_2_eco_before
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# REPAIR
# Each net's pins, and each cell's master and place, are noted first. Buffer removal, cloning and pin swaps change
# nets whose cells stay, so a net keeps its wires only if its pins and their cells are all unchanged; the first run
# of this stage kept such wires and the router stopped on 36 broken nets (DRT-0206).
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]]
}
set masters [dict create]
foreach inst [$chip getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$chip getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# PLACEMENT OF NEW CELLS
# Old cells are locked while the new ones are legalized, then released again.
set changed {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] new or resized cells"

# WIRES OF THE CHANGED NETS
set nets [dict create]
foreach net [$chip getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}

foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_2_eco.congestion.rpt -congestion_iterations $route_iterations

# ROUTING
filler_placement $fill_cells
detailed_route \
    -output_drc $build_dir/5_2_eco.drc.rpt \
    -verbose 1

# ANTENNAS
# Diode repair reroutes globally, and there the router dropped the trunk rule of axi_clk_trunk_4 and then failed on
# another net with a heap underflow (GRT-0183, run top_eco_2). The trunks are routed by now, so their rules go first.
foreach net [$chip getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set round 0
while {[check_antennas -report_file $build_dir/5_2_eco.antenna.rpt] && $round < 2} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    detailed_route \
        -output_drc $build_dir/5_2_eco.drc.rpt \
        -verbose 1
    incr round
}

global_connect
check_placement -verbose
check_supplies
save_stage $::env(STAGE_OUTPUT)
