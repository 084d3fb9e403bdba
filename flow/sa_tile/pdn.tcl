# Tile power grid: Metal1 rails, Metal4 stripes, Metal5 straps and pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The Metal5 straps are the tile's supply pins. The top crosses them with its
# TopMetal1 stripes, so the tile has no ring of its own.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

# Rails, stripes and straps
# Metal4 also carries signals, so its stripes are kept narrow and 50 um apart
# (about 7% of the layer). Metal5 carries nothing else in the tile.
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.8 -spacing 2.2 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid tile -layer Metal5 -width 3.0 -spacing 3.0 -pitch 30.24 -offset 8.0

# Connections
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
