# LAYERS
# Signals route on Metal2 to Metal5, and the grid owns TopMetal1 and TopMetal2.
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal2

# PLACEMENT
set place_density 0.60
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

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
