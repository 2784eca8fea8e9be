# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Metal1 rails under the rows, Metal4 straps up the partition and Metal5 straps across it. The Metal5 straps are the
# partition's supply pins, which the top reaches from TopMetal1.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 50.40 -offset 12.60 -spacing 2.0
add_pdn_stripe -grid core -layer Metal5 -width 5.00 -pitch 50.40 -offset 12.60 -spacing 2.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen
