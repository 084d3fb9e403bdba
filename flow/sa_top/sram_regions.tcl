# Global-route capacity over the SRAMs

# The SRAMs block Metal1 to Metal4 for crossing wires, but their Metal2 and
# Metal4 obstructions and supply pins leave gaps that the global router counts
# as free tracks. It then routes over the macros where the detailed router
# cannot, so those layers get no capacity over each SRAM outside the 12 um
# strip along its pin edge. Metal4 gets none in the strip either: the pins
# are on Metal2, and the supply pins VDD! and VSS! stand on Metal4 from the
# pin edge, 80 of them 4.4 um wide across the dual-port macro (328 um of its
# 703). The ECO (eco.tcl) sources this file too, so that its global routes
# see the same capacity.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_regions 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $units}]
    set bottom [expr {double([$box yMin]) / $units}]
    set right [expr {double([$box xMax]) / $units}]
    set top [expr {double([$box yMax]) / $units}]
    set_global_routing_region_adjustment [list $left $bottom $right $top] -layer Metal4 -adjustment 1.0
    if {[$inst getOrient] in {MX R180}} {
        set top [expr {$top - 12.0}]
    } else {
        set bottom [expr {$bottom + 12.0}]
    }
    foreach layer {Metal2 Metal3} {
        set_global_routing_region_adjustment [list $left $bottom $right $top] -layer $layer -adjustment 1.0
    }
    incr sram_regions
}
if {$sram_regions != 20} {
    error "expected 20 SRAMs for the global-route regions, found $sram_regions"
}
