# Compute-clock trunk, tile tree and branch roots of the top, placed before the tree builder runs

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::max_span 420.0
set lift 6.0

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A clock buffer centred on a point in um, driven by a net, driving a new net
proc clock_buffer {name point input_net} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master $::trunk_master
    lassign $point x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] \
        [expr {round($y * $units - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $inst
}

proc path_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The point at a given distance along a Manhattan path
proc path_point {points distance} {
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step || $i == [llength $points] - 1} {
            set fraction [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $step}]
    }
}

# Buffers at equal steps along a path, none more than max_span apart; the
# last one sits at the end of the path. Returns the last buffer.
proc buffer_path {input_net points prefix {last ""}} {
    if {$last eq ""} { set last $prefix }
    set length [path_length $points]
    set stages [expr {max(1, int(ceil($length / $::max_span - 1e-6)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name [expr {$stage == $stages ? $last : "${prefix}_$stage"}]
        set inst [clock_buffer $name [path_point $points [expr {$length * $stage / $stages}]] $input_net]
        set input_net [[$inst findITerm X] getNet]
    }
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Tiles by column, lower row first
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sa_tile"} continue
    set box [$inst getBBox]
    dict lappend tiles [$box xMin] $inst
}
set columns {}
foreach x [lsort -integer [dict keys $tiles]] {
    set pair [lmap item [lsort -integer -index 0 [lmap inst [dict get $tiles $x] {list [[$inst getBBox] yMin] $inst}]] {lindex $item 1}]
    if {[llength $pair] != 2} {
        error "tile column at x [microns $x] has [llength $pair] tiles, expected 2"
    }
    lappend columns $pair
}
if {[llength $columns] != 3} {
    error "expected three tile columns, found [llength $columns]"
}

set first_lower [[lindex $columns 0 0] getBBox]
set first_upper [[lindex $columns 0 1] getBBox]
set second_lower [[lindex $columns 1 0] getBBox]
set last_lower [[lindex $columns end 0] getBBox]
set ::array_left [microns [$first_lower xMin]]
set ::array_right [microns [$last_lower xMax]]
set ::array_bottom [microns [$first_lower yMin]]
set ::array_top [microns [$first_upper yMax]]
set channel_y [expr {([microns [$first_lower yMax]] + [microns [$first_upper yMin]]) / 2}]
set column_gap [expr {[microns [$second_lower xMin]] - [microns [$first_lower xMax]]}]

# Tile tree
# An H-tree along the channel between the tile rows reaches four mouths at
# equal length: west of each tile column and east of the last one. From a
# column's mouth, the column node sits halfway between the drivers of its two
# tiles, which stand just north of each tile's clock pin. Both tiles of a
# column are then reached over the same length, up or down the channel west of
# the column and east to the pin. The fourth mouth feeds the east strip, so
# that both halves of the H-tree carry the same load.
set mouths {}
foreach column $columns {
    lappend mouths [expr {[microns [[[lindex $column 0] getBBox] xMin]] - $column_gap / 2}]
}
lappend mouths [expr {$::array_right + $column_gap / 2}]
set tree_root_x [expr {([lindex $mouths 0] + [lindex $mouths 3]) / 2}]
set half_x [list [expr {([lindex $mouths 0] + [lindex $mouths 1]) / 2}] [expr {([lindex $mouths 2] + [lindex $mouths 3]) / 2}]]

# Trunk
# The clock port sits at the channel's height on the west edge. The first
# buffer stands east of the activation macros, since the gap between their
# pairs is a hard blockage, and repeaters follow along the channel to the
# tile tree's root.
set trunk_start [expr {$::array_left - 20.0}]
set west_macros 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $::array_bottom || [microns [$box xMax]] > $::array_left} continue
    if {!$west_macros} { set trunk_start 0.0 }
    set trunk_start [expr {max($trunk_start, [microns [$box xMax]] + 12.0)}]
    incr west_macros
}
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set ::trunk [list [clock_buffer clktrunk_0 [list $trunk_start $channel_y] $clock_net]]
set tree_root [buffer_path [output_net [lindex $::trunk 0]] \
    [list [list $trunk_start $channel_y] [list $tree_root_x $channel_y]] clktrunk clktile_root]
for {set stage 1} {[$block findInst clktrunk_$stage] ne "NULL"} {incr stage} {
    lappend ::trunk [$block findInst clktrunk_$stage]
}
lappend ::trunk $tree_root

foreach half {0 1} {
    set node [buffer_path [output_net $tree_root] [list [list $tree_root_x $channel_y] [list [lindex $half_x $half] $channel_y]] clktile_half$half]
    foreach index [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        clock_buffer clktile_mouth$index [list [lindex $mouths $index] $channel_y] [output_net $node]
    }
}

foreach column $columns index {0 1 2} {
    lassign $column lower upper
    set mouth [lindex $mouths $index]
    set lower_y [expr {[microns [[$lower getBBox] yMax]] + $lift}]
    set upper_y [expr {[microns [[$upper getBBox] yMax]] + $lift}]
    set node_y [expr {($lower_y + $upper_y) / 2}]
    set node [buffer_path [output_net [$block findInst clktile_mouth$index]] \
        [list [list $mouth $channel_y] [list $mouth $node_y]] clktile_column$index]
    foreach tile [list $lower $upper] y [list $lower_y $upper_y] {
        set pin [$tile findITerm clk]
        lassign [$pin getAvgXY] found pin_x
        set pin_x [microns $pin_x]
        set driver [buffer_path [output_net $node] \
            [list [list $mouth $node_y] [list $mouth $y] [list $pin_x $y]] clktile_[$tile getName]]
        $pin disconnect
        $pin connect [output_net $driver]
    }
}

# Branch roots
# The top's registers are split by region around the array, each region with
# a root of its own, from which the tree builder clusters them. The west
# region is fed at the trunk's start, north and south up and down the channel
# west of the column nearest their centre, and the east strip from the tile
# tree's fourth mouth. The self-test's clock gate gets its own branch, so that
# its gated tree can be balanced apart from the free registers.

# A register between the tiles goes to the region of the nearest array edge
proc region {iterm} {
    lassign [location [$iterm getInst]] x y
    if {$x > $::array_right} { return east }
    if {$y > $::array_top} { return north }
    if {$y < $::array_bottom} { return south }
    if {$x < $::array_left} { return west }
    set distances [list [list west [expr {$x - $::array_left}]] [list east [expr {$::array_right - $x}]] \
        [list north [expr {$::array_top - $y}]] [list south [expr {$y - $::array_bottom}]]]
    return [lindex [lsort -real -index 1 $distances] 0 0]
}

set region_sinks [dict create west {} north {} south {} east {}]
set gates {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "sa_tile"} continue
    if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
        continue
    }
    dict lappend region_sinks [region $iterm] $iterm
}

# Trunk repeater nearest to a point along the channel
proc trunk_tap {x} {
    set best ""
    foreach inst $::trunk {
        set distance [expr {abs([lindex [location $inst] 0] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc nearest_mouth {mouths x} {
    set nearest [lindex $mouths 0]
    foreach mouth $mouths {
        if {abs($mouth - $x) < abs($nearest - $x)} { set nearest $mouth }
    }
    return $nearest
}

set ::branch_roots {}
set west_tap [lindex $::trunk 0]
set west_root [clock_buffer clkroot_west [location $west_tap] [output_net $west_tap]]
lappend ::branch_roots $west_root

foreach side {north south} {
    if {![llength [dict get $region_sinks $side]]} continue
    set mouth [nearest_mouth [lrange $mouths 0 2] [lindex [centre [dict get $region_sinks $side]] 0]]
    set tap [trunk_tap $mouth]
    set y [expr {$side eq "north" ? $::array_top + $lift : $::array_bottom - $lift}]
    set path [list [location $tap] [list $mouth $channel_y] [list $mouth $y]]
    lappend ::branch_roots [buffer_path [output_net $tap] $path clkroot_$side]
}

if {[llength [dict get $region_sinks east]]} {
    set east_mouth [$block findInst clktile_mouth3]
    set east_y [lindex [centre [dict get $region_sinks east]] 1]
    lappend ::branch_roots [buffer_path [output_net $east_mouth] \
        [list [list [lindex $mouths 3] $channel_y] [list [lindex $mouths 3] $east_y]] clkroot_east]
}

set gate_index 0
foreach iterm $gates {
    lassign [location [$iterm getInst]] x y
    set tap [trunk_tap $x]
    set root [buffer_path [output_net $tap] [list [location $tap] [list $x $channel_y] [list $x $y]] clkroot_gate$gate_index]
    $iterm disconnect
    $iterm connect [output_net $root]
    lappend ::branch_roots $root
    incr gate_index
}

foreach side {west north south east} {
    set root [$block findInst clkroot_$side]
    if {$root eq "NULL"} continue
    foreach iterm [dict get $region_sinks $side] {
        $iterm disconnect
        $iterm connect [output_net $root]
    }
    puts "clock branch $side: [llength [dict get $region_sinks $side]] sinks, root at [location $root]"
}
puts "clock trunk: [llength $::trunk] buffers, tile tree root at [location $tree_root]"
