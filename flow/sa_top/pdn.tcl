# sa_top power grid

source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pitch
# Six VDD and VSS pairs per tile pitch, with one pair centred in each channel
# between tile columns, so that the rows of the channels reach both nets.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_tile [::yasawa::require $block findInst u_tile_r0_c0]
set east_tile [::yasawa::require $block findInst u_tile_r0_c1]
set tile_pitch [expr {double([[$east_tile getBBox] xMin] - [[$west_tile getBBox] xMin]) / $units}]
set channel_centre [expr {double([[$west_tile getBBox] xMax] + [[$east_tile getBBox] xMin]) / 2 / $units}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
set tm1_pitch [expr {$tile_pitch / 6}]
set tm1_width 5.0
set tm1_spacing 5.0
set tm1_offset [expr {fmod($channel_centre - $tm1_width - $tm1_spacing / 2 - $core_left, $tm1_pitch)}]

# Core grid
# TopMetal2 carries the supply pins. Its straps are 8 um wide, so every
# neighbour stays at least 5 um away (TM2.bR): 22 um between the VDD and VSS
# strap of a pair and 22 um to the next pair.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 22.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps
# every 15 um cross them in either orientation: the VDD! band (39 um in the
# 256x48, 47 um in the 256x32) and the VDDARRAY! band each catch at least one.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
    -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 11.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tile grid
# The tile's supply pins are its Metal5 straps, which the core grid's
# TopMetal1 stripes cross.
define_pdn_grid -name tile -macro -voltage_domains CORE -grid_over_boundary -cells sa_tile
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
