# A top layout in which wr_gnt of u_link2 passes through a chain of delay cells before the partition pin. The
# partition's Liberty hides the path that it lengthens, so only the flat run sees the miss. Only the netlist is
# used, so the new cells are not legalized.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(DETOUR_LINK_LIB)
read_db $::env(DETOUR_INPUT)

for {set step 0} {$step < 12} {incr step} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_link2/wr_gnt] \
        -buffer_name detour_$step -net_name detour_net_$step
}
puts "detour: [llength [get_cells detour_*]] delay cells ahead of u_link2/wr_gnt"
write_db $::env(DETOUR_OUTPUT)
