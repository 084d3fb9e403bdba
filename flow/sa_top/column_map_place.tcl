# The column map beside its sources

# u_col_map turns the self-test's state (st_busy, fault_col, st_test_run,
# st_check_col) into each column's enable, bypass and neighbour controls.
# The placer put its 25 registers between the tile rows beside the tile pins
# they drive, along 2.6 mm, and its 74 gates in between, so that single- and
# double-strength gates drove 0.1 to 0.3 pF wires: in top-route-18 sign-off
# missed setup by 0.423 ns from u_selftest/st_busy to u_col_map/col_enable[8]
# and col_bypass[7], and the ECO, repairing against the same corner, could
# not mend it (-0.76 ns left on its own figures). The whole module, registers
# included, goes to the centre of the cells that drive its inputs; only
# register outputs then cross the die to the tiles, with a whole cycle.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column_map {}
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_col_map/* [string map {\\ {}} [$inst getName]]]} {
        lappend column_map $inst
        dict set members $inst 1
    }
}
if {[llength $column_map] < 25} {
    error "column map: expected its 25 registers and gates, found [llength $column_map] cells"
}
set sum_x 0
set sum_y 0
set sources [dict create]
foreach inst $column_map {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {[dict exists $members $driver] || [dict exists $sources $driver]} continue
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} continue
            dict set sources $driver 1
            lassign [$driver getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
}
if {[dict size $sources] == 0} {
    error "column map: no cell outside it drives its inputs"
}
set centre_x [expr {$sum_x / [dict size $sources]}]
set centre_y [expr {$sum_y / [dict size $sources]}]
set columns [expr {int(ceil(sqrt([llength $column_map]) * 1.6))}]
set rows [expr {int(ceil(double([llength $column_map]) / $columns))}]
set pitch [expr {round(4.0 * $units)}]
set index 0
foreach inst $column_map {
    set dx [expr {($index % $columns - ($columns - 1) / 2.0) * $pitch}]
    set dy [expr {($index / $columns - ($rows - 1) / 2.0) * $pitch}]
    $inst setLocation [expr {round($centre_x + $dx)}] [expr {round($centre_y + $dy)}]
    incr index
}
puts [format "column map: %d cells at (%.1f, %.1f) um, the centre of the %d cells that drive its inputs" \
    [llength $column_map] [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}] [dict size $sources]]
