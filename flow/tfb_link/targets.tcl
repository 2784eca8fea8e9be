# FLOORPLAN
set target_outline {840.96 752.22}
set target_outline_tolerance 0.5
set target_utilization {0.58 0.66}
set target_keepouts {}
set target_macro_orientations {}

# PINS
# The first pattern that matches a port gives its edge.
set target_pin_sides {
    rx_* south
    VDD  any
    VSS  any
    *    north
}

# SCAN
set target_chain_count 8
set target_chain_length 1000

# PORT BAND
# Manhattan distance from a pin's centre to the centre of its buffer and of its flop.
set target_port_buffer_distance 25.0
set target_port_flop_distance 100.0
