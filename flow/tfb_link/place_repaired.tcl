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

