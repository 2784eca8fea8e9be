# CLOCK TREES
# Each functional clock has one balanced tree below its clock mux, and scan_clk reaches both trees through the
# muxes' second inputs. The link input register stays on the rx_clk tree, and hold at the pins is met afterwards
# with delay cells on rx_data and rx_header.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets

# LINK INPUT HOLD
# The input register is clocked about 1.5 ns after rx_clk at the pin, later than the 1.0 ns that the link data
# holds, so every link input gets a delay cell behind its input buffer. Hold repair adds what a corner still needs.
set index 0
foreach port [get_ports {rx_data* rx_header*}] {
    set input_buffer [get_cells -of_objects [get_pins -of_objects [get_nets [get_name $port]]]]
    set input_net [get_nets -of_objects [get_pins -of_objects $input_buffer -filter "direction == output"]]
    set loads [get_pins -of_objects $input_net -filter "direction == input"]
    insert_buffer -buffer_cell $link_input_delay -load_pins $loads \
        -buffer_name link_input_delay_$index -net_name link_input_delay_net_$index
    incr index
}
