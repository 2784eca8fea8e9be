# SCAN INPUT BUFFERS
# The stitch joins each scan input port straight to its chain's first flop. A buffer at the pin keeps the port off
# the flop's pin, as on every other port.
set chip [ord::get_db_block]
set scan_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
foreach bterm [$chip getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set index [string trim [string range [$bterm getName] 7 end] {[]}]
    set buffer [odb::dbInst_create $chip $scan_buffer_master "scan_in_buffer_$index"]
    set chain_net [odb::dbNet_create $chip "scan_in_$index"]
    foreach term $loads {
        $term disconnect
        $term connect $chain_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $chain_net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$chip getCoreArea] yMax] - [$scan_buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
}
global_connect

# SLEW AND CAPACITANCE MARGIN
# The kit's slew limit of 2.5 ns lets a drive-1 gate feed a 500 um net into a band flop, and an antenna diode added
# at routing then takes it over the limit. A second pass repairs to 80% of each limit.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
