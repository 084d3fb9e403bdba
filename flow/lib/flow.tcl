# Shared procedures of the Yasawa-SA flow scripts

namespace eval ::yasawa {}

# Error out when a query comes back empty, so that a renamed port or
# instance stops the flow instead of leaving a constraint or region unused.
proc ::yasawa::require {args} {
    set found [uplevel 1 $args]
    if {[llength $found] == 0} {
        error "'[join $args]' matched nothing"
    }
    return $found
}

# Read an SDC file with every object query held to a match, pattern by
# pattern, since a query on a list of patterns warns only about the missing one
proc ::yasawa::read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::yasawa::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns [lindex $args end]
            set flags [lrange $args 0 end-1]
            if {"-of_objects" ni $flags && ![string match -* $patterns]} {
                foreach pattern $patterns {
                    if {[catch {uplevel 1 [list ::yasawa::loose_QUERY {*}$flags $pattern]} found]} {
                        set found {}
                    }
                    if {[llength $found] == 0} {
                        error "QUERY $pattern matched nothing"
                    }
                }
            }
            set found [uplevel 1 [list ::yasawa::loose_QUERY {*}$args]]
            if {[llength $found] == 0} {
                error "QUERY $args matched nothing"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list read_sdc $file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::yasawa::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# The routing pitch of a layer in microns
proc ::yasawa::track_pitch {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no routing tracks on $layer_name"
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        set pitch [lindex [$grid getGridX] 1]
        set origin [lindex [$grid getGridX] 0]
    } else {
        set pitch [lindex [$grid getGridY] 1]
        set origin [lindex [$grid getGridY] 0]
    }
    set units [$block getDbUnitsPerMicron]
    return [list [expr {double($pitch - $origin) / $units}] [expr {double($origin) / $units}]]
}

# Place one port's pin on a die edge, at a position along that edge
# (x for north and south, y for east and west), snapped to the layer's tracks.
# The pin is FIXED, so that the flow's own pin placer leaves it alone.
proc ::yasawa::place_edge_pin {port edge layer position {size {0.3 1.0}}} {
    ::yasawa::require get_ports $port
    lassign [::yasawa::track_pitch $layer] pitch origin
    set snapped [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]

    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set left [expr {double([$die xMin]) / $units}]
    set bottom [expr {double([$die yMin]) / $units}]
    set right [expr {double([$die xMax]) / $units}]
    set top [expr {double([$die yMax]) / $units}]

    switch -- $edge {
        north { set location [list $snapped $top] }
        south { set location [list $snapped $bottom] }
        east { set location [list $right $snapped] }
        west { set location [list $left $snapped] }
        default { error "unknown edge $edge" }
    }
    if {$edge in {north south}} {
        set pin_size $size
    } else {
        set pin_size [list [lindex $size 1] [lindex $size 0]]
    }
    place_pin -pin_name $port -layer $layer -location $location \
        -pin_size $pin_size -force_to_die_boundary
}

# A placement region holding the given instances. Guides are INCLUSIVE
# (members stay inside, others may enter); fences are EXCLUSIVE. The global
# placer reads the group, the detailed placer the region.
proc ::yasawa::create_region {name box instances {type INCLUSIVE}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $box left bottom right top

    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region \
        [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
        [expr {round($right * $units)}] [expr {round($top * $units)}]
    set group [odb::dbGroup_create $region $name]
    foreach instance $instances {
        $region addInst $instance
        $group addInst $instance
    }
    return $region
}

# Save a PNG of the placement, two pixels a micron, without the GUI. Each
# element's cells take a colour by column, lighter in odd rows; the tile's
# own cells are grey and the pins black.
proc ::yasawa::save_picture {file {scale 2}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {int(ceil([$die dx] * $scale / double($units)))}]
    set height [expr {int(ceil([$die dy] * $scale / double($units)))}]
    set palette {
        {255 255 255} {150 150 150} {0 0 0}
        {200 40 40} {40 140 40} {40 70 200}
        {240 130 130} {130 210 130} {130 160 245}
    }
    set pixels [lrepeat $height [lrepeat $width 0]]

    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isFiller]} continue
        set colour 1
        if {[regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]} [$instance getName] -> row column]} {
            set colour [expr {3 + $column + 3 * ($row % 2)}]
        }
        set box [$instance getBBox]
        set left [expr {int([$box xMin] * $scale / $units)}]
        set right [expr {min($width - 1, int([$box xMax] * $scale / $units) - 1)}]
        set bottom [expr {int([$box yMin] * $scale / $units)}]
        set top [expr {min($height - 1, int([$box yMax] * $scale / $units) - 1)}]
        for {set y $bottom} {$y <= $top} {incr y} {
            set line [lindex $pixels $y]
            for {set x $left} {$x <= $right} {incr x} {
                lset line $x $colour
            }
            lset pixels $y $line
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {min($width - 1, int(([$box xMin] + [$box xMax]) / 2 * $scale / $units))}]
                set y [expr {min($height - 1, int(([$box yMin] + [$box yMax]) / 2 * $scale / $units))}]
                lset pixels $y $x 2
            }
        }
    }

    set raw ""
    for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
        append raw [binary format c 0]
        foreach colour [lindex $pixels $y] {
            append raw [binary format c3 [lindex $palette $colour]]
        }
    }
    set png [binary format H* 89504e470d0a1a0a]
    foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
                             IDAT [zlib compress $raw] IEND ""] {
        append png [binary format I [string length $data]] $type $data \
            [binary format I [zlib crc32 $type$data]]
    }
    set channel [open $file wb]
    puts -nonewline $channel $png
    close $channel
}
