# Annatto-TFB top level (tfb_top), with four tfb_link partitions as hardened blocks.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the planned 15,000 of the top's own logic

[timing]
max_delay_ns = 8.68                # longest bound on an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
period_ns = 8.68                   # 115.2 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "shift"]
period_ns = 17.36                  # core_clk divided by 2 at the generator
uncertainty_ns = [0.05, 0.521]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func", "shift"]
period_ns = 9.999                  # 100 MHz recovered clocks, 100 ppm fast
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 40.0                   # 25 MHz, shift only
uncertainty_ns = [0.05, 1.2]

# LINK INPUTS, SOUTH EDGE
# Valid 4.5 ns after rx_clk at the pin, held 1.0 ns.
[[timing.port]]
name = ["rx_data*", "rx_header*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
driver = "sg13g2_buf_4"

# OUTPUT STREAM, NORTH EDGE
# The receiver needs 4.3 ns setup and 0.3 ns hold.
[[timing.port]]
name = ["out_data*", "out_valid", "out_last"]
modes = ["func"]
output_ns = [-0.3, 4.3]
load_ff = 20.0

# Ready arrives 4.6 ns after core_clk.
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"

# AXI4-LITE, EAST EDGE
# Timed on axi_clk, 7.0 ns outside the block each way.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# OTHER PORTS
# Clocks, resets and scan ports in the functional mode.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every port in scan shift, against scan_clk.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each partition has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# THROUGHPUT
# Printed by the bench's workload run: words lost while ready stays high,
# and the share of core cycles that carry a beat inside each timeframe.
[[goal]]
figure = "bench_words_lost"
max = 0

[[goal]]
figure = "bench_out_burst_rate_pct"
min = 100
