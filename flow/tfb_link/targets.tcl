# FLOORPLAN
set target_outline {840 790}
set target_outline_tolerance 10.0
set target_utilization {0.55 0.70}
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
