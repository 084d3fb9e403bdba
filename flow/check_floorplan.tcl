# Floorplan and scan check of a placed database (CHECK_ODB) against the flow settings (CHECK_SETTINGS)

foreach name {CHECK_ODB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "ERROR: $name must name an existing file"
        exit 1
    }
}

# The flow's vars.tcl quotes some values twice, so it is parsed, not sourced
set channel [open $::env(CHECK_SETTINGS)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
        set ::env($name) [string map [list {$::env(FLOW_HOME)} $::env(FLOW_HOME)] $value]
    }
}
close $channel
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set design [$block getName]
set violations 0

proc fail {message} {
    global violations
    incr violations
    puts "  FAIL $message"
}

proc pass {message} {
    puts "  ok   $message"
}

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

proc level {layer_name} {
    global tech
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "unknown layer $layer_name"
    }
    return [$layer getRoutingLevel]
}

# Targets of each level
# pins: {port patterns} edge layer; pairs: {from to axis}, ports that must
# face each other across a channel.
set rules [dict create]
dict set rules sa_tile {
    signal_top Metal4
    supply_layer Metal5
    macros {}
    pins {
        {{act_in[*] act_skip_in[*]} west Metal3}
        {{act_out[*] act_skip_out[*]} east Metal3}
        {{wgt_in[*] wgt_ctl_in[*] sum_in[*] drain_shift[*] col_bypass[*] col_enable[*]
          clk rst_n scan_en test_mode scan_in[*] scan_out[*]} north Metal2}
        {{wgt_out[*] wgt_ctl_out[*] sum_out[*]} south Metal2}
    }
    pairs {
        {act_in act_out y}
        {act_skip_in act_skip_out y}
        {wgt_in wgt_out x}
        {wgt_ctl_in wgt_ctl_out x}
        {sum_in sum_out x}
    }
}
# The top: ports on the west edge, each buffer macro with its pins toward
# its feeder or channel, and the tiles in a grid with narrow channels.
# orientations: {instance pattern} orientation side, where side is the edge
# that the macro's pins then face. facing: macros of a pattern that face each
# other across a channel of the given width. frontage: macros of a pattern
# whose pin edge has at least the given depth clear before the next macro or
# hardened block.
dict set rules sa_top {
    outline {3290.0 2560.0}
    signal_top Metal5
    supply_layer TopMetal2
    grid_layers {Metal5 TopMetal1 TopMetal2}
    orientations {
        {{u_act_b0_m\d[./]u_macro$} R0 south}
        {{u_act_b1_m\d[./]u_macro$} MX north}
        {{u_wgt_b\d_m\d[./]u_macro$} R0 south}
        {{g_drain\\?\[[1357]\\?\].*u_psum[./]u_macro$} MX north}
        {{g_drain\\?\[[0246]\\?\].*u_psum[./]u_macro$} R0 south}
        {{^u_tile_r\d_c\d$} R0 {}}
    }
    facing {
        {{u_act_b\d_m\d[./]u_macro$} 60.0}
        {{u_psum[./]u_macro$} 234.0}
    }
    frontage {
        {{u_psum[./]u_macro$} 234.0}
    }
    channels {sa_tile 30.0}
    halos {RM_IHPSG13_* 5.0 sa_tile 2.0}
    pins {
        {{*} west Metal3}
    }
    pairs {}
}
if {![dict exists $rules $design]} {
    puts "ERROR: no floorplan targets for $design"
    exit 1
}
set target [dict get $rules $design]
puts "Floorplan check of $design in [file tail $::env(CHECK_ODB)]"

# Outline
puts "Outline"
set die [$block getDieArea]
set core [$block getCoreArea]
if {[dict exists $target outline]} {
    lassign [dict get $target outline] width_target height_target
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set text [format "die %.2f x %.2f um (target about %.0f x %.0f, within 2%%)" \
        $width $height $width_target $height_target]
    if {abs($width / $width_target - 1.0) > 0.02 || abs($height / $height_target - 1.0) > 0.02} {
        fail $text
    } else {
        pass $text
    }
} else {
    set aspect_target $::env(FLOORPLAN_ASPECT_RATIO)
    foreach {name box} [list die $die core $core] {
        set width [microns [$box dx]]
        set height [microns [$box dy]]
        set aspect [expr {$height / $width}]
        set text [format "%s %.2f x %.2f um, height/width %.4f (target %.2f within 2%%)" \
            $name $width $height $aspect $aspect_target]
        if {abs($aspect / $aspect_target - 1.0) > 0.02} {
            fail $text
        } else {
            pass $text
        }
    }
}

# Utilization
# Before the clock tree the database lacks the tree, hold and repair buffers, so
# it is held to the sign-off target divided by the growth that they bring. A
# level with macros has no utilization target: its cells are held to the
# placement density in the core that the macros leave free.
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
set tree_built 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match "clkbuf_*" [$instance getName]]} {
        set tree_built 1
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$macro_area > 0.0} {
    set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set limit [expr {100.0 * $::env(PLACE_DENSITY)}]
    set text [format "cells fill %.1f%% of the core outside the macros (%.0f um2 of cells, %.0f um2 of macros, %.1f%% of the core in all), at most %.0f%%" \
        $free $cell_area $macro_area $utilization $limit]
    if {$free > $limit} {
        fail $text
    } else {
        pass $text
    }
} else {
    set expected $::env(FLOORPLAN_UTILIZATION)
    if {!$tree_built} {
        # The growth counts the scan swap, which the flow makes at the
        # floorplan: scan flops are counted at their plain twins' size here.
        set scan_growth 0.0
        foreach instance [$block getInsts] {
            set name [[$instance getMaster] getName]
            if {![regsub {^sg13g2_sdf} $name {sg13g2_df} plain]} continue
            set twin [[ord::get_db] findMaster $plain]
            if {$twin eq "NULL"} {
                fail "no plain twin $plain of $name"
                continue
            }
            set scan_growth [expr {$scan_growth + [microns [[$instance getMaster] getWidth]] * [microns [[$instance getMaster] getHeight]] \
                - [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area - $scan_growth}]
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        set expected [expr {$expected / $::env(FLOORPLAN_AREA_GROWTH)}]
        set basis [format "%s%% at sign-off over a growth of %s, scan flops at their plain size" $::env(FLOORPLAN_UTILIZATION) $::env(FLOORPLAN_AREA_GROWTH)]
    } else {
        set basis "with the tree built"
    }
    set text [format "%.1f%% of the core (%.0f um2 of cells, %.0f um2 of macros), expected %.1f%% (%s) within 2 points" \
        $utilization $cell_area $macro_area $expected $basis]
    if {abs($utilization - $expected) > 2.0} {
        fail $text
    } else {
        pass $text
    }
}

# Routing layers
puts "Routing layers"
set signal_top [dict get $target signal_top]
foreach setting {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    set value $::env($setting)
    if {[level $value] > [level $signal_top]} {
        fail "$setting is $value, above $signal_top"
    } else {
        pass "$setting is $value"
    }
}
set stored [$block getMaxRoutingLayer]
if {$stored <= 0} {
    fail "the database holds no signal routing layer range"
} elseif {$stored > [level $signal_top]} {
    fail "the database allows signal routing up to level $stored, above $signal_top"
} else {
    pass "the database allows signal routing up to level $stored ($signal_top is [level $signal_top])"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > [level $signal_top]} {
            incr high_wires
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal wire segments above $signal_top"
} else {
    pass "no signal wire above $signal_top"
}

# Supply grid layers: the rails on Metal1 and the grid's own layers, each used
if {[dict exists $target grid_layers]} {
    set allowed [concat Metal1 [dict get $target grid_layers]]
    set used {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                lappend used [[$shape getTechLayer] getName]
            }
        }
    }
    set used [lsort -unique $used]
    foreach layer $used {
        if {$layer ni $allowed} {
            fail "the supply grid has wires on $layer, outside [join $allowed {, }]"
        }
    }
    foreach layer [dict get $target grid_layers] {
        if {$layer ni $used} {
            fail "the supply grid has no wire on $layer"
        }
    }
    if {[lsort $used] eq [lsort $allowed]} {
        pass "the supply grid uses [join $used {, }]"
    }
}

# Pins
puts "Pins"
proc pin_place {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} { set edge west
            } elseif {[$box xMax] >= [$die xMax]} { set edge east
            } elseif {[$box yMax] >= [$die yMax]} { set edge north
            } elseif {[$box yMin] <= [$die yMin]} { set edge south
            } else { set edge inside }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            return [list $edge $layer $x $y]
        }
    }
    return {}
}
set places [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    dict set places [$bterm getName] [pin_place $bterm]
}
set unruled [dict keys $places]
foreach rule [dict get $target pins] {
    lassign $rule patterns edge layer
    set count 0
    set wrong 0
    foreach name [dict keys $places] {
        set matched 0
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set matched 1 }
        }
        if {!$matched} continue
        incr count
        set unruled [lsearch -all -inline -not -exact $unruled $name]
        set place [dict get $places $name]
        if {$place eq ""} {
            fail "$name has no placed pin"
            incr wrong
            continue
        }
        lassign $place found_edge found_layer
        if {$found_edge ne $edge || $found_layer ne $layer} {
            fail "$name is on the $found_edge edge on $found_layer, wanted $edge on $layer"
            incr wrong
        }
    }
    if {$count == 0} {
        fail "no port matches [join $patterns]"
    } elseif {!$wrong} {
        pass "$count pins on the $edge edge on $layer"
    }
}
foreach name $unruled {
    fail "$name has no rule for its edge"
}

# Facing pins
foreach pair [dict get $target pairs] {
    lassign $pair from to axis
    set count 0
    set offset 0
    foreach name [dict keys $places] {
        if {![regexp "^${from}\\\[(\\d+)\\\]\$" $name -> index]} continue
        set partner "${to}\[$index\]"
        if {![dict exists $places $partner]} {
            fail "$name has no $partner"
            continue
        }
        set a [dict get $places $name]
        set b [dict get $places $partner]
        if {$a eq "" || $b eq ""} continue
        set coordinate [expr {$axis eq "x" ? 2 : 3}]
        if {[lindex $a $coordinate] != [lindex $b $coordinate]} {
            fail "$partner is not at the same $axis as $name"
            incr offset
        }
        incr count
    }
    if {!$offset} {
        pass "$count ${to} pins face their ${from} pins in $axis"
    }
}

# Supply pins
set supply_layer [dict get $target supply_layer]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne [list $supply_layer]} {
        fail "supply [$net getName] has pins on '[join $layers]', wanted $supply_layer"
    } else {
        pass "supply [$net getName] pins on $supply_layer"
    }
}

# Macros
# The edge that a macro's signal pins face, from its LEF and orientation
proc pin_side {instance} {
    set master [$instance getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    if {!$count} { return {} }
    set south [expr {$sum / $count < [$master getHeight] / 2.0}]
    if {[$instance getOrient] in {MX R180}} { set south [expr {!$south}] }
    return [expr {$south ? "south" : "north"}]
}

puts "Macros"
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macros $instance }
}
if {[dict exists $target orientations]} {
    set misplaced 0
    foreach instance $macros {
        set name [$instance getName]
        set rule {}
        foreach candidate [dict get $target orientations] {
            if {[regexp [lindex $candidate 0] $name]} { set rule $candidate }
        }
        if {$rule eq ""} {
            fail "$name ([[$instance getMaster] getName]) has no orientation rule"
            incr misplaced
            continue
        }
        lassign $rule pattern orientation side
        set found_side [pin_side $instance]
        if {[$instance getOrient] ne $orientation || ($side ne "" && $found_side ne $side)} {
            fail "$name is [$instance getOrient] with its pins facing $found_side, wanted $orientation facing $side"
            incr misplaced
        }
        if {[$instance getPlacementStatus] ni {LOCKED FIRM}} {
            fail "$name is [$instance getPlacementStatus], not fixed"
            incr misplaced
        }
    }
    foreach rule [dict get $target orientations] {
        set count 0
        foreach instance $macros {
            if {[regexp [lindex $rule 0] [$instance getName]]} { incr count }
        }
        if {!$count} { fail "no macro matches [lindex $rule 0]" }
    }
    if {!$misplaced} {
        pass "[llength $macros] macros in their orientations, pins toward their feeders and channels"
    }
} else {
    set allowed [dict get $target macros]
    foreach instance $macros {
        set master [[$instance getMaster] getName]
        set orientation [$instance getOrient]
        set wanted {}
        dict for {pattern orientations} $allowed {
            if {[string match $pattern $master]} { set wanted $orientations }
        }
        if {$orientation ni $wanted} {
            fail "[$instance getName] ($master) is $orientation, wanted one of '[join $wanted]'"
        }
    }
    if {[llength $macros] == 0 && [dict size $allowed] == 0} {
        pass "no macro expected, none found"
    } elseif {[llength $macros]} {
        puts "  checked [llength $macros] macros"
    }
}

# Facing macros
# A macro whose pins face south must have, as its nearest neighbour below, a
# macro of its group whose pins face north, across the channel.
if {[dict exists $target facing]} {
    foreach rule [dict get $target facing] {
        lassign $rule pattern channel
        set group {}
        foreach instance $macros {
            if {[regexp $pattern [$instance getName]]} { lappend group $instance }
        }
        set pairs 0
        set wrong 0
        foreach upper $group {
            if {[pin_side $upper] ne "south"} continue
            set box [$upper getBBox]
            set nearest {}
            set distance {}
            foreach lower $group {
                set other [$lower getBBox]
                if {$lower eq $upper || [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
                if {[$other yMax] > [$box yMin]} continue
                set gap [microns [expr {[$box yMin] - [$other yMax]}]]
                if {$distance eq "" || $gap < $distance} {
                    set nearest $lower
                    set distance $gap
                }
            }
            if {$nearest eq "" || [pin_side $nearest] ne "north"} {
                fail "[$upper getName] faces no macro of its group across a channel"
                incr wrong
                continue
            }
            incr pairs
            if {$distance < $channel - 0.01 || $distance > $channel + 8.0} {
                fail [format "%s and %s face each other across %.2f um, wanted %.0f um" \
                    [$upper getName] [$nearest getName] $distance $channel]
                incr wrong
            }
        }
        if {!$wrong} {
            pass "$pairs pairs of $pattern face each other across a channel of $channel um"
        }
    }
}

# Frontage
# Between a macro's pin edge and the nearest macro or hardened block in front
# of it, over the macro's width, lies the channel that holds its logic.
if {[dict exists $target frontage]} {
    foreach rule [dict get $target frontage] {
        lassign $rule pattern depth
        set checked 0
        set wrong 0
        foreach instance $macros {
            if {![regexp $pattern [$instance getName]]} continue
            incr checked
            set side [pin_side $instance]
            set box [$instance getBBox]
            set clear {}
            foreach other $macros {
                if {$other eq $instance} continue
                set b [$other getBBox]
                if {[$b xMax] <= [$box xMin] || [$b xMin] >= [$box xMax]} continue
                if {$side eq "north" && [$b yMin] >= [$box yMax]} {
                    set gap [microns [expr {[$b yMin] - [$box yMax]}]]
                } elseif {$side eq "south" && [$b yMax] <= [$box yMin]} {
                    set gap [microns [expr {[$box yMin] - [$b yMax]}]]
                } else {
                    continue
                }
                if {$clear eq "" || $gap < $clear} { set clear $gap }
            }
            if {$clear ne "" && $clear < $depth - 0.01} {
                fail [format "%s has %.2f um in front of its %s pins, wanted %.0f um" \
                    [$instance getName] $clear $side $depth]
                incr wrong
            }
        }
        if {!$checked} {
            fail "no macro matches $pattern"
        } elseif {!$wrong} {
            pass "$checked macros of $pattern have $depth um clear in front of their pins"
        }
    }
}

# Channels between hardened blocks
if {[dict exists $target channels]} {
    lassign [dict get $target channels] master_name widest
    set tiles {}
    foreach instance $macros {
        if {[[$instance getMaster] getName] eq $master_name} { lappend tiles $instance }
    }
    set gaps {}
    foreach first $tiles {
        set a [$first getBBox]
        set east {}
        set south {}
        foreach second $tiles {
            set b [$second getBBox]
            if {[$b yMin] == [$a yMin] && [$b xMin] >= [$a xMax]} {
                set gap [microns [expr {[$b xMin] - [$a xMax]}]]
                if {$east eq "" || $gap < $east} { set east $gap }
            }
            if {[$b xMin] == [$a xMin] && [$b yMax] <= [$a yMin]} {
                set gap [microns [expr {[$a yMin] - [$b yMax]}]]
                if {$south eq "" || $gap < $south} { set south $gap }
            }
        }
        if {$east ne ""} { lappend gaps [list [$first getName] east $east] }
        if {$south ne ""} { lappend gaps [list [$first getName] south $south] }
    }
    set wide 0
    foreach gap $gaps {
        lassign $gap name side width
        if {$width <= 0.0 || $width > $widest} {
            fail [format "the channel %s of %s is %.2f um, wanted more than 0 and at most %.0f" $side $name $width $widest]
            incr wide
        }
    }
    if {[llength $tiles] && ![llength $gaps]} {
        fail "the $master_name instances form no grid"
    } elseif {!$wide} {
        set widths [lsort -unique -real [lmap gap $gaps {format %.2f [lindex $gap 2]}]]
        pass "[llength $gaps] channels between [llength $tiles] $master_name instances, [join $widths { and }] um wide"
    }
}

# Halos: a ring of hard placement blockages of this width around each macro
proc covered_by_blockage {left bottom right top} {
    global block
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] <= $left && [$area yMin] <= $bottom && [$area xMax] >= $right && [$area yMax] >= $top} {
            return 1
        }
    }
    return 0
}

if {[dict exists $target halos]} {
    set bare 0
    foreach instance $macros {
        set margin {}
        dict for {pattern width} [dict get $target halos] {
            if {[string match $pattern [[$instance getMaster] getName]]} { set margin $width }
        }
        if {$margin eq ""} continue
        set box [$instance getBBox]
        set grow [expr {round($margin * $units) - 1}]
        set left [expr {max([$box xMin] - $grow, [$core xMin])}]
        set bottom [expr {max([$box yMin] - $grow, [$core yMin])}]
        set right [expr {min([$box xMax] + $grow, [$core xMax])}]
        set top [expr {min([$box yMax] + $grow, [$core yMax])}]
        set ring [list \
            [list $left $bottom [$box xMin] $top] [list [$box xMax] $bottom $right $top] \
            [list [$box xMin] $bottom [$box xMax] [$box yMin]] [list [$box xMin] [$box yMax] [$box xMax] $top]]
        foreach side $ring {
            lassign $side x0 y0 x1 y1
            if {$x1 > $x0 && $y1 > $y0 && ![covered_by_blockage {*}$side]} {
                fail [format "%s has no %s um halo at (%.2f %.2f) (%.2f %.2f)" [$instance getName] $margin \
                    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
                incr bare
                break
            }
        }
    }
    if {!$bare} {
        pass "every macro has its halo ([join [dict get $target halos] { }] um)"
    }
}

# Keep-outs
# Cells stay inside the core, off hard placement blockages, out of macro
# halos and off the macros; the members of each placement guide stay inside
# it. Before legalization a cell counts by its centre, since the global
# placer lets cells spill over an edge.
puts "Keep-outs"
set stage [file tail $::env(CHECK_ODB)]
set legal [expr {![regexp {^([12]_|3_[1-4]_)} $stage]}]
set outside 0
set blocked 0
set halo 0
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
set halos {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set ring [$instance getHalo]
    if {$ring eq "NULL"} continue
    set box [$instance getBBox]
    lappend halos [list [expr {[$box xMin] - [$ring xMin]}] [expr {[$box yMin] - [$ring yMin]}] \
        [expr {[$box xMax] + [$ring xMax]}] [expr {[$box yMax] + [$ring yMax]}]]
}
set covered 0
set macro_boxes {}
foreach instance $macros {
    lappend macro_boxes [$instance getBBox]
}
proc overlaps {box left bottom right top} {
    global legal
    if {$legal} {
        return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$x > $left && $x < $right && $y > $bottom && $y < $top}]
}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] in {NONE UNPLACED}} continue
    set master [$instance getMaster]
    if {[$master isBlock]} continue
    set box [$instance getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach area $blockages {
        if {[overlaps $box [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} { incr blocked }
    }
    foreach area $halos {
        if {[overlaps $box {*}$area]} { incr halo }
    }
    foreach area $macro_boxes {
        if {[overlaps $box [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} { incr covered }
    }
}
foreach {count text} [list $outside "cells outside the core" $blocked "cells on placement blockages" \
        $halo "cells in macro halos" $covered "cells on macros"] {
    if {$count} { fail "$count $text" } else { pass "no $text" }
}
set strays 0
set members 0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach instance [$region getRegionInsts] {
        incr members
        set box [$instance getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach area $boxes {
            if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} { set inside 1 }
        }
        if {!$inside} { incr strays }
    }
}
set text "$members cells in [llength [$block getRegions]] placement guides, $strays outside their guide"
if {$strays} { fail $text } else { pass $text }

# Scan chains
# SCAN_CHAINS gives the chains that the flow stitches; with none, no flop
# may be a scan flop yet. The chains are stitched after detailed placement,
# so an earlier stage may hold every scan flop with SCD still on its own Q.
# Each chain is walked from scan_in[i] to scan_out[i] through buffers and held
# to the stitch's report (CHECK_SCAN_REPORT, else scan_chains.txt in
# REPORTS_DIR). A hardened block is stepped over from its scan_in[j] to its
# scan_out[j] with the length from its own report, named in
# CHECK_BLOCK_REPORTS as pairs of master and report.
puts "Scan"
set chains $::env(SCAN_CHAINS)
set scan_flops {}
foreach instance [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$instance getMaster] getName]]} { lappend scan_flops $instance }
}

proc scan_report {path} {
    set lines [dict create]
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
            dict set lines $chain [list $clock $length]
        }
    }
    close $channel
    return $lines
}

# Clock port behind a clock pin, through the tree's buffers and the gates
proc scan_clock_root {net} {
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match "sg13g2_*lgcp_*" $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inverters on the way
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 10000} {
        set queue [lassign $queue item]
        lassign $item net inverters
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm $inverters] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([[$instance getMaster] isBlock] && [string match "scan_in*" $pin])} {
                lappend found [list pin $iterm $inverters]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [[$instance findITerm X] getNet] ne "NULL"} {
                lappend queue [list [[$instance findITerm X] getNet] $inverters]
            } elseif {[string match "sg13g2_inv_*" $master] && [[$instance findITerm Y] getNet] ne "NULL"} {
                lappend queue [list [[$instance findITerm Y] getNet] [expr {$inverters + 1}]]
            }
        }
    }
    return $found
}

# A flop counts as stitched unless SCD is fed by its own Q, directly or
# through the buffers that repair_design puts on busy nets
set stitched 0
foreach instance $scan_flops {
    set net [[$instance findITerm SCD] getNet]
    set own [[$instance findITerm Q] getNet]
    for {set hop 0} {$hop < 8 && $net ne "NULL" && $net ne $own} {incr hop} {
        set source NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                set source [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $source
    }
    if {$net ne $own} { incr stitched }
}
if {$chains == 0} {
    if {[llength $scan_flops]} {
        fail "[llength $scan_flops] scan flops, but the settings stitch no chain"
    } else {
        pass "no chain is stitched at this stage and no flop is a scan flop"
    }
} elseif {!$legal && [llength $scan_flops] && !$stitched} {
    pass "[llength $scan_flops] scan flops hold SCD on their own Q until the stitch after detailed placement"
} else {
    # Reports
    set report_path ""
    if {[info exists ::env(CHECK_SCAN_REPORT)]} {
        set report_path $::env(CHECK_SCAN_REPORT)
    } elseif {[info exists ::env(REPORTS_DIR)]} {
        set report_path [file join $::env(REPORTS_DIR) scan_chains.txt]
    }
    set report [dict create]
    if {$report_path eq "" || ![file readable $report_path]} {
        fail "no scan chain report '$report_path' to hold the chains to"
    } else {
        set report [scan_report $report_path]
        if {[dict size $report] != $chains} {
            fail "the report lists [dict size $report] chains, SCAN_CHAINS is $chains"
        }
    }
    set block_reports [dict create]
    if {[info exists ::env(CHECK_BLOCK_REPORTS)]} {
        foreach {master_name path} $::env(CHECK_BLOCK_REPORTS) {
            if {![file readable $path]} {
                fail "no scan chain report $path for $master_name"
                continue
            }
            dict set block_reports $master_name [scan_report $path]
        }
    }
    set block_chains 0
    foreach instance $macros {
        if {[$instance findITerm "scan_in\[0\]"] eq "NULL"} continue
        set master_name [[$instance getMaster] getName]
        if {![dict exists $block_reports $master_name]} {
            fail "[$instance getName] has scan pins, but CHECK_BLOCK_REPORTS gives no report for $master_name"
            continue
        }
        incr block_chains [dict size [dict get $block_reports $master_name]]
    }

    # Walk
    set visited [dict create]
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "chain $chain: no connected scan_in\[$chain\]"
            continue
        }
        set wanted_clock ""
        set wanted_length -1
        if {[dict exists $report $chain]} {
            lassign [dict get $report $chain] wanted_clock wanted_length
        }
        set net [$bterm getNet]
        set length 0
        set problem ""
        set clocks {}
        while {$problem eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] == 0} {
                set problem "breaks after $length flops at [$net getName]"
                break
            }
            if {[llength $loads] > 1} {
                set problem "forks after $length flops at [$net getName] into [llength $loads] scan inputs"
                break
            }
            lassign [lindex $loads 0] kind load inverters
            if {$inverters} {
                set problem "passes $inverters inverters after $length flops at [$net getName]"
                break
            }
            if {$kind eq "port"} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    set problem "ends on [$load getName]"
                }
                break
            }
            set instance [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                set key [$instance getName]
                set clock [scan_clock_root [[$instance findITerm CLK] getNet]]
                set output [$instance findITerm Q]
                set step 1
            } else {
                set index [string range $pin 8 end-1]
                set key "[$instance getName] $index"
                set clock [scan_clock_root [[$instance findITerm clk] getNet]]
                set output [$instance findITerm "scan_out\[$index\]"]
                set step 0
                set master_name [[$instance getMaster] getName]
                if {[dict exists $block_reports $master_name] && [dict exists $block_reports $master_name $index]} {
                    set step [lindex [dict get $block_reports $master_name $index] 1]
                } else {
                    set problem "enters [$instance getName]/$pin, which has no chain $index in its report"
                    break
                }
            }
            if {[dict exists $visited $key]} {
                set problem "reaches $key a second time"
                break
            }
            dict set visited $key [expr {$pin eq "SCD" ? "flop" : "block"}]
            incr length $step
            lappend clocks $clock
            set net [$output getNet]
            if {$net eq "NULL"} {
                set problem "ends after $length flops at [$instance getName], whose output has no net"
            }
        }
        set clocks [lsort -unique $clocks]
        if {$problem ne ""} {
            fail "chain $chain $problem"
        } elseif {$clocks ne [list $wanted_clock]} {
            fail "chain $chain: clocks '[join $clocks]', the report gives '$wanted_clock'"
        } elseif {$length != $wanted_length} {
            fail "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\], the report gives $wanted_length"
        } else {
            pass "chain $chain: $length flops on $wanted_clock from scan_in\[$chain\] to scan_out\[$chain\], as reported"
        }
        incr total $length
    }

    # Coverage
    set flops_on_chains 0
    set blocks_on_chains 0
    dict for {key kind} $visited {
        if {$kind eq "flop"} { incr flops_on_chains } else { incr blocks_on_chains }
    }
    if {$flops_on_chains != [llength $scan_flops] || $blocks_on_chains != $block_chains} {
        fail "the chains hold $flops_on_chains of [llength $scan_flops] scan flops and $blocks_on_chains of $block_chains block chains"
    } else {
        pass "every scan flop and block chain is on a chain, $total flops in all"
    }
}

# Power grid
# Before detailed placement the cells sit off their rows, so only the grid's
# own shapes are traced, from the supply pins down to the rails.
puts "Power grid"
if {!$legal} {
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} { $instance setPlacementStatus UNPLACED }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set scope [expr {$legal ? "grid and every cell" : "grid shapes only, cells not legalized yet"}]
    if {[catch {check_power_grid -net [$net getName]}]} {
        fail "[$net getName] is not connected ($scope)"
    } else {
        pass "[$net getName] is connected ($scope)"
    }
}

# Constraints
# Every mode's SDC is read with each query held to a match, and must leave no
# endpoint unconstrained, unclocked or in a loop.
puts "Constraints"
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
source [file join [file dirname [file normalize [info script]]] lib flow.tcl]
foreach sdc $::env(MODE_SDC_FILES) {
    if {[catch {::yasawa::read_sdc_strict $sdc} message]} {
        fail $message
        continue
    }
    if {[check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
        pass "[file tail $sdc]: every query matches and check_setup is clean"
    } else {
        fail "[file tail $sdc]: check_setup reports the problems above"
    }
}

puts ""
if {$violations} {
    puts "Floorplan check of $design: $violations violations"
    exit 1
}
puts "Floorplan check of $design: clean"
exit 0
