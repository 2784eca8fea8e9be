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
