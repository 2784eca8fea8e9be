# LAYERS
# Signals route on Metal2 to Metal5, and the grid owns TopMetal1 and TopMetal2.
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal2

# PLACEMENT
# Density 0.50 left the legalization after the tree moving cells as far as at 0.60 (211 um, runs top_cts_6 to
# top_cts_8), and the longer wires took the read mux into the transport registers from -0.878 ns to -2.084 ns of
# setup after repair on the global routes (runs top_route_9 and top_route_12).
set place_density 0.60

# Design repair buffers with the lowest drive of the library, so with sg13g2_buf_1 at hand it built fanout trees of
# buf_1, each stage with eight loads taking 0.4 to 0.6 ns at slow. Three such trees in a row put the descriptor
# queue's page tail 0.717 ns short of the free list's release register (run top_place_10). Without buf_1 the same
# repair builds them of buf_2 and up, and the placed top met setup (run top_repair_1). Every stage of the top leaves
# buf_1 out, so that later repairs do not build such trees either.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Placement repair keeps 20% below the slew and capacitance limits. Sign-off found two fanout buffers 9% and 16% over
# their capacitance limits and the SRAM data inputs of group 1 up to 43% over their slew limit (run top_signoff_6),
# on routes that came out longer than their estimates.
set place_repair_margins {-slew_margin 20 -cap_margin 20}

# SCAN
# Chains 0 to 31 are inside the partitions. The top's core_clk flops fill chains 32 to 46 and its axi_clk flops
# chain 47.
set scan_flop sg13g2_dfrbpq_1
set scan_twin sg13g2_sdfrbpq_1
set scan_enable scan_en
set scan_chain_limit 1000
set scan_chains {
    core_clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46}
    axi_clk  {47}
}

# CLOCK TREE
# flow/tfb_top/clock.tcl builds core_clk and axi_clk by script. Trunks run from the east pins to the muxes, and from
# the core_clk mux to the middle of every band, with repeaters at most trunk_spacing apart: a buf_8 drives 460 um of
# Metal4 and Metal5 and the next buffer with about 0.1 ns of slew at slow. A band taller than clock_layer_height
# counts as several, so that the branches below a column tap reach about as far in each. Each band splits in two,
# again and again, into columns no wider than trunk_spacing. Below a column tap come branch buffers, then a group:
# a clock gate, or a pair buffer in place of one for free registers, a group buffer and leaf buffers of at most
# clock_cluster_size registers, the kit's fanout limit. A group of clock_group_size registers fills eight leaves, and
# clock_group_span keeps a leaf's wires short. Of the kit's cells a buf_1 comes nearest to the gate's delay into one
# buffer at slow (0.16 against 0.19 ns).
set clock_trunk_buffer sg13g2_buf_8
set trunk_spacing 460.0
set clock_leaf_buffer sg13g2_buf_8
set clock_pair_buffer sg13g2_buf_1
set clock_group_size 64
set clock_group_span 200.0
set clock_layer_height 150.0
set clock_cluster_size 8
set clock_layers Metal4-Metal5
set setup_margin 0.10
set hold_margin 0.10

# The partitions are matched to the top's registers, and axi_clk to core_clk, with buffers of clock_delay_step each.
set clock_delay_buffer sg13g2_buf_2
set clock_delay_step 0.13

# scan_clk is buffered by the tree builder.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_buffer_distance 400

# ROUTING
# Metal2 and Metal4 carry the lanes north through the gaps between the macros, so Metal2 keeps half its tracks.
set route_adjustments {Metal2 0.50 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set route_iterations 30
set route_hold_margin 0.05
set route_slew_margin 20
set route_cap_margin 20
# Diodes from the global routes with a 30% margin on the ratio.
set antenna_margin 30
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PARASITIC ESTIMATES
# Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the fast corner by 0.88, and its
# vias have 20 ohm where the platform's estimates give 2 (run top_rc_1). Every stage of the top estimates with the
# same scaling after it loads its input. Clock nets route on Metal4 and Metal5 (clock_layers) and take those layers'
# values: with the platform's 2.49 ohm/um the top's core_clk registers read 4.02 ns at slow on placement estimates
# and 3.32 ns on the first global routes (top_cts_13), and the partitions, matched on the estimates, came 0.2 to
# 0.4 ns late. Their capacitance is not those layers': on the extraction of the routed top of top_route_22 the
# clock nets carried 0.23 to 0.27 fF/um of pin box at slow where the clock stage's estimate, with the two layers'
# 0.166 and 0.086 fF/um, gave the trunks, splits and branches 0.10 to 0.16, and the tree balanced on that estimate
# read skew 1.273 ns and insertion 5.417 ns at slow (run top_clock_9). Clock nets are estimated with the layers'
# mean resistance and 0.22 fF/um at nominal, the middle of what the extraction gave the long nets; the leaf nets,
# whose estimate was already near their extraction, come out about a third over it.
rename load_stage load_stage_nominal
proc load_stage {input} {
    load_stage_nominal $input
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach {layer resistance capacitance} {
            Metal2 2.53519E-03 1.69121E-04
            Metal3 1.54329E-03 1.82832E-04
            Metal4 6.31424E-04 1.66454E-04
            Metal5 6.84051E-04 8.57431E-05
        } {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] \
                -corner $corner
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -via $via -resistance 20.0E-3 -corner $corner
        }
        set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}] -corner $corner
        set_wire_rc -clock -resistance 6.58E-04 -capacitance [expr {2.20E-04 * $scale}] -corner $corner
    }
}
