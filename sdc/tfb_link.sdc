set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name rx_clk -period 9.999 [get_ports rx_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk scan_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODES
if {$mode eq "shift"} {
    # Shift: the clock muxes select scan_clk and every flop loads its scan input.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional: the clock muxes select the functional clocks and every flop loads its data input.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written with undriven clock ports, because write_timing_model counts a clock port's driver into
# every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk rx_clk scan_clk}]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# QUERIES
proc common_objects {objects others} {
    set keep {}
    foreach object $others {
        dict set keep [get_full_name $object] 1
    }
    return [lmap object $objects {expr {[dict exists $keep [get_full_name $object]] ? $object : [continue]}}]
}

proc other_cells {cells others} {
    set drop {}
    foreach cell $others {
        dict set drop [get_full_name $cell] 1
    }
    return [lmap cell $cells {expr {[dict exists $drop [get_full_name $cell]] ? [continue] : $cell}}]
}

# Data inputs of the synchronizers' first stages among the registers. A first stage is stage1 of tfb_sync or
# tfb_reset_sync, and its name has a bit index when the synchronizer is several bits wide.
proc first_stage_inputs {registers kind} {
    set stages {}
    foreach cell [common_objects [get_cells *stage1*] $registers] {
        set indexed [string match {*stage1\[*} [get_full_name $cell]]
        if {$indexed == ($kind eq "pointer")} {
            lappend stages $cell
        }
    }
    return [get_pins -of_objects $stages -filter "lib_pin_name == D"]
}

# Registers among the candidates that launch paths into the pins.
proc launching {pins candidates} {
    return [common_objects [get_fanin -to $pins -startpoints_only -only_cells -flat] $candidates]
}

if {$mode eq "shift"} {
    # SHIFT PORTS
    set scan_outside [at_mean_arrival scan_clk]
    set shift_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(core_clk|rx_clk|scan_clk|scan_en|scan_mode)$}]
    set_input_delay {*}$scan_outside -max 10.0 [get_ports $shift_inputs]
    set_input_delay {*}$scan_outside -min 0.0 [get_ports $shift_inputs]
    set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
    set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

    # CROSSINGS IN SHIFT
    # Every flop loads its scan input in shift, so the data pins of the synchronizers' first stages and of the FIFO
    # read register take nothing from the other functional domain. Those paths keep no hold check here, as in the
    # functional mode, where they are bounded instead. The link reset keeps its hold check, because it comes from a
    # port. The FIFO read register is found from the FIFO entries. Proof that the cut hides no failure: scan_en is 1
    # here by case analysis, and with SCE at 1 the kit's scan flop samples SCD and never D, so no value on these D pins
    # is ever captured in this mode; the shift flush (make scan-flush) moves patterns through every chain in it.
    set first_stage_data [get_pins -of_objects [get_cells *stage1*] -filter "lib_pin_name == D"]
    set entry_outputs [get_pins -of_objects [get_cells entries*] -filter "direction == output"]
    set fifo_read_data {}
    foreach pin [get_fanout -from $entry_outputs -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend fifo_read_data $pin
        }
    }
    set_false_path -hold -from [all_registers] -to $first_stage_data
    set_false_path -hold -from [all_registers] -to $fifo_read_data
} else {
    # LINK INPUTS
    # Against rx_clk at the pin: valid 4.5 ns after the edge, held 1.0 ns.
    set_input_delay -clock rx_clk -max 4.5 [get_ports {rx_data* rx_header*}]
    set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_data* rx_header*}]

    # PAGE WRITE PORT
    set core_outside [at_mean_arrival core_clk]
    set write_outputs [get_ports {wr_req wr_data* wr_last wr_words* wr_frame_end wr_orbit* wr_flags*}]
    set_input_delay {*}$core_outside -max 3.0 [get_ports wr_gnt]
    set_input_delay {*}$core_outside -min 0.0 [get_ports wr_gnt]
    set_output_delay {*}$core_outside -max 6.0 $write_outputs
    set_output_delay {*}$core_outside -min 0.0 $write_outputs

    # CONTROL, STATUS AND EVENTS
    set_input_delay {*}$core_outside -max 3.0 [get_ports {cfg_enable core_rst_sync_n}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {cfg_enable core_rst_sync_n}]
    set_output_delay {*}$core_outside -max 6.0 [get_ports {stat_lock evt_*}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {stat_lock evt_*}]

    # LINK RESET
    set rx_outside [at_mean_arrival rx_clk]
    set_input_delay {*}$rx_outside -max 5.0 [get_ports rx_rst_n]
    set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_rst_n]

    # SCAN PORTS
    # Chains 0 and 1 run through rx_clk flops, chains 2 to 7 through core_clk flops.
    set_input_delay {*}$rx_outside -max 5.0 [get_ports {scan_in[0] scan_in[1]}]
    set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
    set_output_delay {*}$rx_outside -max 5.0 [get_ports {scan_out[0] scan_out[1]}]
    set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
    set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay {*}$core_outside -max 4.34 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
    set_output_delay {*}$core_outside -max 4.34 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

    # CROSSINGS
    # Multi-bit synchronizers carry the Gray pointers and the FIFO reset handshake, and single-bit ones carry lock
    # status and the reset inputs.
    set rx_registers [all_registers -clock rx_clk]
    set core_registers [all_registers -clock core_clk]
    set rx_pointer_inputs [first_stage_inputs $rx_registers pointer]
    set rx_status_inputs [first_stage_inputs $rx_registers status]
    set core_pointer_inputs [first_stage_inputs $core_registers pointer]
    set core_status_inputs [first_stage_inputs $core_registers status]

    # Reset inputs enter rx_clk through reset synchronizers, and reach the first stage within one core_clk period.
    set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_sync_n}] -to $rx_status_inputs
    set_false_path -hold -from [get_ports {rx_rst_n core_rst_sync_n}] -to $rx_status_inputs

    # Gray pointers change one bit per step. The 4.0 ns bound keeps the bits of a step together at the first stage,
    # and also holds the two handshake bits, which change at most once per reset.
    set_max_delay 4.0 -ignore_clock_latency -from [launching $core_pointer_inputs $rx_registers] -to $core_pointer_inputs
    set_false_path -hold -from [launching $core_pointer_inputs $rx_registers] -to $core_pointer_inputs
    set_max_delay 4.0 -ignore_clock_latency -from [launching $rx_pointer_inputs $core_registers] -to $rx_pointer_inputs
    set_false_path -hold -from [launching $rx_pointer_inputs $core_registers] -to $rx_pointer_inputs

    # Lock status holds for several cycles of the receiving clock.
    set_max_delay 8.68 -ignore_clock_latency -from [launching $core_status_inputs $rx_registers] -to $core_status_inputs
    set_false_path -hold -from [launching $core_status_inputs $rx_registers] -to $core_status_inputs

    # FIFO entries are read only once the synchronized write pointer shows them written, so each word is stable for a
    # core_clk period before the read register takes it.
    set core_inputs [get_pins -of_objects [other_cells $core_registers [get_cells *stage1*]] -filter "direction == input"]
    set rx_outputs [get_pins -of_objects $rx_registers -filter "direction == output"]
    set fifo_reads [common_objects [get_fanout -from $rx_outputs -endpoints_only -flat] $core_inputs]
    set fifo_entries [launching $fifo_reads $rx_registers]
    set_max_delay 8.68 -ignore_clock_latency -from $fifo_entries -to $fifo_reads
    set_false_path -hold -from $fifo_entries -to $fifo_reads
}
