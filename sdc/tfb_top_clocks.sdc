# CLOCKS
create_clock -name core_clk -period 8.68 [get_ports core_clk]

# axi_clk is core_clk divided by 2 at the clock generator, so its rising edges fall on every other core_clk edge and
# both are timed both ways without groups.
create_clock -name axi_clk -period 17.36 -waveform {0 8.68} [get_ports axi_clk]

foreach link {0 1 2 3} {
    create_clock -name rx_clk$link -period 9.999 [get_ports rx_clk$link]
}
create_clock -name scan_clk -period 40 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.521 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.300 [get_clocks rx_clk*]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
