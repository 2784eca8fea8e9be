# MODE
# Scan shift: every flop is on scan_clk through its clock mux and the chains are enabled.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' timing views serve both modes (see the functional mode's SDC). In shift the muxes inside select
# scan_clk, so core_clk and rx_clk clock nothing in a partition and stop at its clock pins.
set_sense -type clock -stop_propagation -clocks [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}] \
    [get_pins {u_link*/core_clk u_link*/rx_clk}]

# PORTS
set outside [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(core_clk|axi_clk|rx_clk\d|scan_clk|scan_mode|scan_en)$} [get_name $port]]} {
        lappend inputs $port
    }
}
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The link resets are inputs like the others here: the partitions' synchronizers run on scan_clk in this mode, and
# the views time rx_rst_n against it. The functional mode's bound of 8.68 ns counted from the port against the
# partitions' scan_clk arcs missed by 6.33 ns (trial top_views_1) and belongs to core_clk, which stops at the
# partitions in this mode.

# SCAN FLOP DATA INPUTS
# In shift every flop loads its scan input. scan_en is 1 here by case analysis, and with SCE at 1 the kit's scan flop
# samples SCD and never D, so no value on a D pin is captured in this mode, and the paths from registers to D pins
# keep no hold check here; the functional mode checks them. Ports keep theirs. Proof that the cut hides no failure:
# every flop of the top and of the partitions is a scan flop on a chain (the chain lists against the flop count in
# make scan-flush), and the shift flush moves patterns through every chain of the final netlists in this mode.
# A netlist from before scan insertion has no scan flops, and then no cut.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
    set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
