# OUTLINE
# 62% of the placed cell area of 384,384 um2 at RTL freeze, with the width of the pin plan: 1,752 sites of 0.48 um
# by 199 rows of 3.78 um. The core leaves ten sites and one row at each edge.
set die_area {0 0 840.96 752.22}
set core_margins {4.80 3.78}

# LAYERS
set signal_layers Metal2-Metal4
set pin_layer Metal2
set supply_pin_layer Metal5

# PLACEMENT
set place_density 0.70

# The kit's slew limit of 2.5 ns let a drive-1 gate feed 500 um into a band flop, and an antenna diode added at
# routing then took it over the limit (run tfb_link_signoff_3). Design repair keeps 20% below the slew and
# capacitance limits in placement and on the global routes.
set place_repair_margins {-slew_margin 20 -cap_margin 20}

# PORT BAND
# Output buffers are sized for the top's load: the control bits of the write port and the orbit and flags, which fan
# out to seven loads in the top, get drive 8, and the data bits and events, with one to three loads, drive 4.
# flow/tfb_link/place_pre.tcl places them under their pins and the launch flops below them, the flop rows filled to
# 80% so that a flop can be resized in place.
set port_buffers {
    wr_req       sg13g2_buf_8
    wr_last      sg13g2_buf_8
    wr_frame_end sg13g2_buf_8
    wr_words*    sg13g2_buf_8
    wr_orbit*    sg13g2_buf_8
    wr_flags*    sg13g2_buf_8
    wr_data*     sg13g2_buf_4
    stat_lock    sg13g2_buf_4
    evt_*        sg13g2_buf_4
    wr_gnt          sg13g2_buf_4
    cfg_enable      sg13g2_buf_4
    core_rst_sync_n sg13g2_buf_4
}
set port_buffer_rows 4
set port_flop_rows 20
set port_flop_fill 0.80
set port_first_flop_limit 8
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
