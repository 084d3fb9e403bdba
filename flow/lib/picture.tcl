# PNG of a placed database, for a level with macros

namespace eval ::yasawa {}

# Save a PNG of the placement without the GUI, at scale pixels a micron. In
# the tile, each element's cells take a colour by column, lighter in odd rows.
# In the top, cells take the colour of their unit, SRAMs are pale blue and
# tiles pale yellow. Other cells are grey and the pins black.
proc ::yasawa::save_layout_picture {file {scale 2}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {int(ceil([$die dx] * $scale / double($units)))}]
    set height [expr {int(ceil([$die dy] * $scale / double($units)))}]
    set palette {
        {255 255 255} {150 150 150} {0 0 0}
        {200 40 40} {40 140 40} {40 70 200}
        {240 130 130} {130 210 130} {130 160 245}
        {200 215 240} {240 230 170}
        {220 120 0} {150 60 180} {0 150 160} {120 90 40} {230 60 150}
    }
    set units_of_top {
        {u_act_buffer 11} {u_host/ 12} {u_act_feeder 3} {u_wgt_feeder 4}
        {g_drain 5} {u_out_engine 13} {u_selftest 14} {u_col_map 15} {u_pass_seq 15}
    }
    set pixels [lrepeat $height [lrepeat $width 0]]

    set instances {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isBlock]} {
            set instances [linsert $instances 0 $instance]
        } else {
            lappend instances $instance
        }
    }
    foreach instance $instances {
        set master [$instance getMaster]
        if {[$master isFiller]} continue
        set name [$instance getName]
        set colour 1
        if {[$master isBlock]} {
            set colour [expr {[$master getName] eq "sa_tile" ? 10 : 9}]
        } elseif {[regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]} $name -> row column]} {
            set colour [expr {3 + $column + 3 * ($row % 2)}]
        } else {
            foreach unit $units_of_top {
                if {[string first [lindex $unit 0] $name] >= 0} {
                    set colour [lindex $unit 1]
                    break
                }
            }
        }
        set box [$instance getBBox]
        set left [expr {max(0, int([$box xMin] * $scale / $units))}]
        set right [expr {min($width - 1, int([$box xMax] * $scale / $units) - 1)}]
        set bottom [expr {max(0, int([$box yMin] * $scale / $units))}]
        set top [expr {min($height - 1, int([$box yMax] * $scale / $units) - 1)}]
        set right [expr {max($left, $right)}]
        set top [expr {max($bottom, $top)}]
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
