# Census of the cells around the activation stack
# CENSUS_ODB names a placed or routed sa_top database and CENSUS_REPORT the
# report to write. Each standard cell west of the tile array and north of the
# drain strip is counted by its module under u_host, or by its top-level
# module, in one of three regions: over the stack (west of the macros' east
# edge, above the top macro), the stack itself (west of that edge, below the
# top macro) and the activation feeder (between the stack and the tiles).
# It judges nothing: it gives the figures behind a floorplan change.

set odb $::env(CENSUS_ODB)
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set stack_right 0
set stack_top 0
set array_left ""
set array_bottom ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[string match u_host/u_act_buffer/*u_macro $name]} {
        set stack_right [expr {max($stack_right, [$box xMax])}]
        set stack_top [expr {max($stack_top, [$box yMax])}]
    } elseif {[[$inst getMaster] getName] eq "sa_tile"} {
        set array_left [expr {$array_left eq "" ? [$box xMin] : min($array_left, [$box xMin])}]
        set array_bottom [expr {$array_bottom eq "" ? [$box yMin] : min($array_bottom, [$box yMin])}]
    }
}
if {$stack_right == 0 || $array_left eq ""} {
    error "$odb: no activation macros or no tiles found"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {$x >= $array_left || $y < $array_bottom} continue
    if {$x < $stack_right} {
        set region [expr {$y >= $stack_top ? "over" : "stack"}]
    } else {
        set region feeder
    }
    set name [$inst getName]
    if {![regexp {^(u_host/[^/]+)/} $name -> module] && ![regexp {^([^/]+)/} $name -> module]} {
        set module (top)
    }
    dict incr counts [list $module $region]
    incr total
}

set modules [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set channel [open $::env(CENSUS_REPORT) w]
puts $channel [format "# %s: stack east edge %.1f um, top %.1f um; array west edge %.1f um" \
    [file tail $odb] [expr {double($stack_right) / $units}] [expr {double($stack_top) / $units}] \
    [expr {double($array_left) / $units}]]
puts $channel [format "%-28s %8s %8s %8s" module over stack feeder]
foreach module $modules {
    set row {}
    foreach region {over stack feeder} {
        lappend row [expr {[dict exists $counts [list $module $region]] ? [dict get $counts [list $module $region]] : 0}]
    }
    if {[tcl::mathop::+ {*}$row] < 20} continue
    puts $channel [format "%-28s %8d %8d %8d" $module {*}$row]
}
puts $channel "cells counted: $total (modules under 20 cells not listed)"
close $channel
puts "stack census: $total cells, report in $::env(CENSUS_REPORT)"
