# Link partition (tfb_link), placed four times in tfb_top.
# Port budgets of the partition are derived from the top's and kept in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000

[timing]
max_delay_ns = 8.68                # FIFO read data to its core_clk capture; Gray pointer bits are bounded at 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
period_ns = 8.68                   # 115.2 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["rx_clk"]
modes = ["func", "shift"]
period_ns = 9.999                  # 100 MHz recovered clock, 100 ppm fast
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 40.0                   # 25 MHz, shift only
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# OUTLINE
# Set at RTL freeze by 62% utilization of the placed cell area (384,384 um2): 840.96 x 752.22 um.
[[goal]]
figure = "die_area_um2"
max = 632590
