# Row cutting

cut_rows

# Rows left in the narrow gaps between buffer macros could only hold cells cut
# off from the TopMetal1 stripes, so fragments under 70 um go. The channels
# between tiles keep theirs for hold buffers on the hop.
set block [ord::get_db_block]
set array_bottom {}
set array_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sa_tile"} continue
    set box [$inst getBBox]
    set array_bottom [expr {$array_bottom eq "" ? [$box yMin] : min($array_bottom, [$box yMin])}]
    set array_top [expr {$array_top eq "" ? [$box yMax] : max($array_top, [$box yMax])}]
}
if {$array_bottom eq ""} {
    error "no sa_tile instance found"
}
set shortest [expr {round(70.0 * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $shortest} continue
    if {[$box yMin] >= $array_bottom && [$box yMax] <= $array_top} continue
    odb::dbRow_destroy $row
}
