# MODE
# Functional mode: clock muxes pass the functional clocks and clock gates take their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The partitions' timing views serve both modes: their clock muxes pass core_clk or rx_clk and scan_clk, and each
# pin has arcs against both. In this mode the muxes inside select the functional clocks, so scan_clk clocks nothing
# in a partition and stops at its scan_clk pin.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins u_link*/scan_clk]

# REFERENCE REGISTERS
# Port delays count from the register nearest the mean clock arrival, looked up once for each clock.
set outside [dict create]
foreach clock {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    dict set outside $clock [at_mean_arrival $clock]
}

# LINK INPUTS
# Data is timed against rx_clk at the pin, not at the registers.
foreach link {0 1 2 3} {
    set inputs [get_ports [list rx_data$link* rx_header$link*]]
    set_input_delay -clock rx_clk$link -max 4.5 $inputs
    set_input_delay -clock rx_clk$link -min 1.0 $inputs
}

# OUTPUT STREAM
set outputs [get_ports {out_data* out_valid out_last}]
set_output_delay {*}[dict get $outside core_clk] -max 4.3 $outputs
set_output_delay {*}[dict get $outside core_clk] -min -0.3 $outputs
set_input_delay {*}[dict get $outside core_clk] -max 4.6 [get_ports out_ready]
set_input_delay {*}[dict get $outside core_clk] -min 0.0 [get_ports out_ready]

# AXI4-LITE
set inputs [get_ports s_axi_* -filter "direction == input"]
set outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}[dict get $outside axi_clk] -max 7.0 $inputs
set_input_delay {*}[dict get $outside axi_clk] -min 0.0 $inputs
set_output_delay {*}[dict get $outside axi_clk] -max 7.0 $outputs
set_output_delay {*}[dict get $outside axi_clk] -min 0.0 $outputs

# RESETS
# The external delays of core_rst_n and axi_rst_n count against their 8.68 ns bound below, so both are half a
# core_clk period, although axi_rst_n belongs to the slower axi_clk. They count from the clock's edge at its source
# and not from the mean arrival of the tree, which would add the tree's insertion to an asynchronous input.
set_input_delay -clock core_clk -max 4.34 [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock core_clk -min 0.0 [get_ports {core_rst_n axi_rst_n}]
foreach link {0 1 2 3} {
    set_input_delay {*}[dict get $outside rx_clk$link] -max 5.0 [get_ports rx_rst_n$link]
    set_input_delay {*}[dict get $outside rx_clk$link] -min 0.0 [get_ports rx_rst_n$link]
}

# Reset inputs are asynchronous and enter the top's own two-flop synchronizers. axi_rst_n also clears the AXI
# slave's channel registers at the edge that samples it, so that an access which the reset cuts gets no response
# (Interface, Resets of one domain). Only their delay to these first registers is bounded.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# The link resets go straight to each partition's own synchronizer, which has its bound inside the partition.
foreach link {0 1 2 3} {
    set_max_delay 8.68 -ignore_clock_latency -to [get_pins u_link$link/rx_rst_n]
    set_false_path -hold -to [get_pins u_link$link/rx_rst_n]
}

# SCAN PORTS
# With scan_en low a chain's pins carry data of the clock that its flops run on in this mode. Chains 8i and 8i+1
# hold link i's rx_clk flops, chains 32 to 46 the top's core_clk flops and chain 47 its axi_clk flops.
for {set chain 0} {$chain < 48} {incr chain} {
    if {$chain == 47} {
        set clock axi_clk
    } elseif {$chain < 32 && $chain % 8 < 2} {
        set clock rx_clk[expr {$chain / 8}]
    } else {
        set clock core_clk
    }
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    set_input_delay {*}[dict get $outside $clock] -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[dict get $outside $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $outside $clock] -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[dict get $outside $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}
