# OUTLINE
# Rows are 3.78 um high and sites 0.48 um wide; the die is 1,752 sites by 209 rows.
set die_area {0 0 840.96 790.02}
set core_area {4.80 3.78 836.16 786.24}

# LAYERS
set signal_layers Metal2-Metal4
set pin_layer Metal2
set supply_pin_layer Metal5

# PLACEMENT
set place_density 0.70
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SCAN
set scan_flop sg13g2_dfrbpq_1
set scan_twin sg13g2_sdfrbpq_1
set scan_enable scan_en
set scan_chain_limit 1000
set scan_port_buffer sg13g2_buf_4
set scan_chains {
    rx_clk   {0 1}
    core_clk {2 3 4 5 6 7}
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so a leaf cluster takes 8 sinks at most.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_buffer_distance 100
set setup_margin 0.10
set hold_margin 0.10
set link_input_delay sg13g2_dlygate4sd3_1

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
