# Tile utilization and aspect, and the top's channels between macros and tiles
# FLOORPLAN_TILE_ODB, FLOORPLAN_TOP_ODB databases, CHECK_REPORT report path

set utilization_target 58.0
set utilization_margin 3.0
set aspect_target 1.2
set aspect_margin 0.02
set tile_channel_limit 30.0

proc check_error {message} {
    puts "ERROR: $message"
    exit 2
}

proc open_database {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_error "$name is not set"
    }
    set path $::env($name)
    if {![file isfile $path] || [file size $path] == 0} {
        check_error "missing or empty database $path"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        check_error "$path: $message"
    }
    set block [[$database getChip] getBlock]
    if {$block eq "NULL"} {
        check_error "$path holds no block"
    }
    return $block
}

if {![info exists ::env(CHECK_REPORT)] || $::env(CHECK_REPORT) eq ""} {
    check_error "CHECK_REPORT is not set"
}
set lines {}
set failures {}

# Tile utilization
# Standard cells over the core area, fillers left out. Taps, tree, scan and
# repair cells all count, as they take rows that logic could use.
set tile [open_database FLOORPLAN_TILE_ODB]
set units [$tile getDbUnitsPerMicron]
set core [$tile getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
if {$core_width <= 0 || $core_height <= 0} {
    check_error "the tile has no core area"
}
set cell_area 0.0
set cells 0
foreach instance [$tile getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
}
if {$cells == 0} {
    check_error "the tile has no cells"
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]

lappend lines "Tile [$tile getName]"
lappend lines [format "  core             %.2f x %.2f um" $core_width $core_height]
lappend lines [format "  cells            %d, %.0f um2" $cells $cell_area]
lappend lines [format "  utilization      %.1f %% (target %.0f +- %.0f)" $utilization $utilization_target $utilization_margin]
lappend lines [format "  height / width   %.3f (target %.1f +- %.2f)" $aspect $aspect_target $aspect_margin]
if {abs($utilization - $utilization_target) > $utilization_margin} {
    lappend failures [format "tile utilization %.1f %% is more than %.0f points from %.0f %%" \
        $utilization $utilization_margin $utilization_target]
}
if {abs($aspect - $aspect_target) > $aspect_margin} {
    lappend failures [format "tile core height over width %.3f, target %.1f" $aspect $aspect_target]
}

# Top channels
# Every pair of blocks (buffer macros and tiles) that face each other along x
# or y, with no other block in the gap, bounds one channel. Only channels
# between two tiles are held to the limit. The macro channels are sized for
# their feeders and drain logic and are listed for the record.
set top [open_database FLOORPLAN_TOP_ODB]
set units [$top getDbUnitsPerMicron]
set boxes {}
foreach instance [$top getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    if {![$instance isPlaced]} {
        check_error "block [$instance getName] is not placed"
    }
    set box [$instance getBBox]
    lappend boxes [list [$instance getName] [[$instance getMaster] getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
set tile_count 0
foreach box $boxes {
    if {[lindex $box 1] eq "sa_tile"} {
        incr tile_count
    }
}
if {$tile_count != 6 || [llength $boxes] != 26} {
    check_error "expected 6 tiles and 20 macros in the top, found $tile_count tiles and [llength $boxes] blocks"
}

proc gap_is_empty {boxes first second x1 y1 x2 y2} {
    foreach box $boxes {
        set name [lindex $box 0]
        if {$name eq $first || $name eq $second} continue
        lassign [lrange $box 2 5] bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
            return 0
        }
    }
    return 1
}

set channels {}
foreach a $boxes {
    foreach b $boxes {
        lassign $a a_name a_master ax1 ay1 ax2 ay2
        lassign $b b_name b_master bx1 by1 bx2 by2
        if {$a_name eq $b_name} continue

        # b east of a, overlapping in y
        set low [expr {max($ay1, $by1)}]
        set high [expr {min($ay2, $by2)}]
        if {$bx1 >= $ax2 && $high > $low && [gap_is_empty $boxes $a_name $b_name $ax2 $low $bx1 $high]} {
            lappend channels [list [expr {$bx1 - $ax2}] x $a_name $a_master $b_name $b_master $ax2 $low $bx1 $high]
        }

        # b north of a, overlapping in x
        set low [expr {max($ax1, $bx1)}]
        set high [expr {min($ax2, $bx2)}]
        if {$by1 >= $ay2 && $high > $low && [gap_is_empty $boxes $a_name $b_name $low $ay2 $high $by1]} {
            lappend channels [list [expr {$by1 - $ay2}] y $a_name $a_master $b_name $b_master $low $ay2 $high $by1]
        }
    }
}

lappend lines "" "Top [$top getName]: channels between neighbouring blocks"
lappend lines [format "  %-8s %-4s %-48s %-48s %s" "width" "axis" "from" "to" "channel box (um)"]
set tile_channels 0
foreach channel [lsort -real -index 0 $channels] {
    lassign $channel width axis a_name a_master b_name b_master x1 y1 x2 y2
    set mark ""
    if {$a_master eq "sa_tile" && $b_master eq "sa_tile"} {
        incr tile_channels
        set mark " tile"
        if {$width > $tile_channel_limit} {
            set mark " tile, over $tile_channel_limit"
            lappend failures [format "channel %s to %s is %.2f um wide" $a_name $b_name $width]
        }
    }
    lappend lines [format "  %-8.2f %-4s %-48s %-48s (%.1f %.1f) (%.1f %.1f)%s" \
        $width $axis $a_name $b_name $x1 $y1 $x2 $y2 $mark]
}
if {$tile_channels != 7} {
    lappend failures "expected 7 channels between the six tiles (3 x 2), found $tile_channels"
}

lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS"
}
file mkdir [file dirname $::env(CHECK_REPORT)]
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
