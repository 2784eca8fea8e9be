# A partition netlist in which write pointer bit 2 passes through two delay cells ahead of its first synchronizer
# stage, as a detour would delay it. Only the netlist is used, so the new cells are not legalized.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(DETOUR_INPUT)

set stage [get_cells {u_fifo_read.u_write_sync.stage1[2]*}]
if {[llength $stage] != 1} {
    puts "detour: no single first stage of write pointer bit 2"
    exit 1
}
set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
for {set step 0} {$step < 2} {incr step} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $data \
        -buffer_name gray_detour_$step -net_name gray_detour_net_$step
}
puts "detour: [llength [get_cells gray_detour_*]] delay cells ahead of [get_full_name $stage]"
write_db $::env(DETOUR_OUTPUT)
