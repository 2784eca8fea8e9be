# A partition layout whose input register for rx_data[5] is clocked from the root of the rx_clk tree, the early
# branch that the balanced tree avoids.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(BRANCH_INPUT)

set block [ord::get_db_block]
set data [lmap pin [get_fanout -from [get_ports {rx_data[5]}] -endpoints_only -flat] {
    expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}
}]
set register [sta::sta_to_db_inst [get_cells -of_objects $data]]
set clock_term [$register findITerm CLK]

# ROOT OF THE TREE
# Walk up through the tree's buffers to the net that the clock mux drives.
set net [$clock_term getNet]
while {1} {
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        break
    }
    set net [[[$driver getInst] findITerm A] getNet]
}
puts "branch: [$register getName] moves from [[$clock_term getNet] getName] to [$net getName], driven by [[$driver getInst] getName]"

$clock_term disconnect
$clock_term connect $net
write_db $::env(BRANCH_OUTPUT)
