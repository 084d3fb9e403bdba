# Compute-clock balancing of the top, sourced after the SRAM clock pins join their leaf nets

# Tile latency at the slow corner, from its clock pin to its registers. The
# tile's sign-off measured 1.37 ns with the pin driven by the SDC's buf_4, a
# slow edge. Driven by its own buf_16 beside the pin (50 ps of slew), the flat
# design gives 1.24 ns on the signed-off tile, so that figure is used. The
# Liberty view's 1.22 ns is within 20 ps of it.
set ::tile_latency 1.24
set ::macro_early 0.4
set ::tile_spread 0.1
set ::window 0.3
set ::pad_step 0.12
set ::delay_step 0.7
set ::leaf_span 150.0
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [file normalize [info script]]] .. lib clock_cells.tcl]

# A chain of buffers in front of one clock input
proc insert_chain {input location stages master prefix} {
    set block [ord::get_db_block]
    set driver_net [$input getNet]
    $input disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name [$block makeNewInstName NULL $prefix]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block [$block makeNewNetName]]
        $driver_net setSigType CLOCK
        [$buffer findITerm X] connect $driver_net
    }
    $input connect $driver_net
}

proc tile_clock_pins {} {
    set pins {}
    foreach cell [get_cells u_tile_*] {
        if {[get_property $cell ref_name] ne "sa_tile"} continue
        lappend pins [get_pins [get_full_name $cell]/clk]
    }
    return $pins
}

proc tile_target {} {
    set arrivals [lmap pin [tile_clock_pins] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] + $::tile_latency}]
}

# Sink arrivals as the window sees them: tiles with their own latency,
# SRAM clock pins allowed to be early by the macro margin
proc sink_arrivals {} {
    set ::sink_low [dict create]
    set ::sink_high [dict create]
    foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set low $arrival
        if {[string match *_CLK [get_property $pin lib_pin_name]]} { set low [expr {$arrival + $::macro_early}] }
        dict set ::sink_low $iterm $low
        dict set ::sink_high $iterm $arrival
    }
    foreach pin [tile_clock_pins] {
        set arrival [expr {[get_property $pin arrival_max_rise] + $::tile_latency}]
        set iterm [sta::sta_to_db_pin $pin]
        dict set ::sink_low $iterm $arrival
        dict set ::sink_high $iterm $arrival
    }
}

# Earliest and latest sink below a net
proc net_range {net} {
    if {[info exists ::net_ranges($net)]} { return $::net_ranges($net) }
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $::sink_low $iterm]} {
            set low [expr {min($low, [dict get $::sink_low $iterm])}]
            set high [expr {max($high, [dict get $::sink_high $iterm])}]
            continue
        }
        set inst [$iterm getInst]
        if {![tree_cell $inst] || $iterm ne [clock_input $inst]} continue
        set output [clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [net_range [$output getNet]] child_low child_high
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    set ::net_ranges($net) [list $low $high]
    return $::net_ranges($net)
}

# Pad the highest branch that can take the whole delay
proc pad_branch {inst window_low window_high} {
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} return
    lassign [net_range [$output getNet]] low high
    set need [expr {$window_low - $low}]
    if {$need <= 0.005} return
    set room [expr {$window_high - $high}]
    set children {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [dict exists $::sink_low $iterm]} continue
        set child [$iterm getInst]
        if {[tree_cell $child] && $iterm eq [clock_input $child]} { lappend children $child }
    }
    if {$room < $need && [llength $children] > 0} {
        foreach child $children { pad_branch $child $window_low $window_high }
        return
    }
    set stages [expr {int(floor($need / $::pad_step + 0.5))}]
    while {$stages > 0 && $stages * $::pad_step > $room + 0.02} { incr stages -1 }
    if {$stages > 0} {
        insert_chain [clock_input $inst] [$inst getLocation] $stages [[ord::get_db] findMaster sg13g2_buf_2] clkpad
    }
}

# Sinks of one leaf in groups that each span at most leaf_span, cut at the
# widest gap along the longer side
proc leaf_groups {iterms} {
    set points [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $::leaf_span || [llength $iterms] < 2} { return [list $iterms] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $points]} {incr i} {
        set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $points $cut end] {lindex $point 0}]
    return [concat [leaf_groups $first] [leaf_groups $second]]
}

proc group_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Arrivals are nominal here, as the skew and insertion limits are. The SDC
# that post_cts.tcl reads next sets the derates again.
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

# Clock wire RC
# The platform's clock figure of 2.49 ohm/um fits short nets on Metal2, but
# the router takes the top's long clock nets up to Metal3 and Metal4. In
# top-route-21 it put one north leaf, behind a 2 mm and a 1.1 mm net, 0.85 ns
# later than routed. These values leave the least spread of routed less
# estimated arrival over the sinks of top-route-21 and release run 3 (a
# standard deviation of 46 and 34 ps, against 122 and 64 ps). The next stage
# loads the platform's figures again.
set_wire_rc -clock -resistance 1.2e-3 -capacitance 1.65e-4
estimate_parasitics -placement

# Wide clock leaves
# The tree builder's clusters can reach across a macro: a cfg_clk leaf of
# top-route-6 spanned 620 um around an activation macro, and its routed wire
# gave three register clock pins 382 ps of slew at the typical corner. Each
# leaf of either clock is cut into groups of at most 150 um, and every group
# after the first gets its own copy of the leaf buffer among its sinks.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst] && $iterm eq [clock_input $inst]} {
            set output [clock_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { set leaf 0 }
            continue
        }
        if {[[$inst getMaster] getName] eq "sa_tile"} { set leaf 0 }
        lappend sinks $iterm
    }
    if {$leaf && [llength $sinks] > 1} { lappend leaves [list $net $sinks] }
}
# A copy hangs on the leaf buffer's own parent while that net has room under
# the Liberty fanout limit of 8, and otherwise on the nearest net with room
# among the parent's siblings, which lie at the same depth of the tree
# (top-route-9: seven parents were left driving 9 loads).
# input_loads comes from post_cts.tcl, which sources this file.
set ::max_clock_fanout 8

proc parent_with_room {parent centre} {
    if {[input_loads $parent] < $::max_clock_fanout} { return $parent }
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set grandparent [[clock_input [$driver getInst]] getNet]
    if {$grandparent eq "NULL"} { return "" }
    lassign $centre x y
    set best ""
    set nearest 0
    foreach iterm [$grandparent getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![tree_cell $inst] || $iterm ne [clock_input $inst]} continue
        set output [clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set sibling [$output getNet]
        if {[input_loads $sibling] >= $::max_clock_fanout} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $sibling
            set nearest $distance
        }
    }
    return $best
}

# A clock buffer fed from feed, placed among the sinks that it takes
proc local_clock_buffer {master prefix feed sinks} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block $master [$block makeNewInstName NULL $prefix]]
    [$copy findITerm A] connect $feed
    set copy_net [odb::dbNet_create $block [$block makeNewNetName]]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}[group_centre $sinks]
    $copy setPlacementStatus PLACED
}

# A leaf whose register sinks form one group but lie far from their buffer
# gets the buffer moved among them, so that the long wire runs ahead of the
# buffer's input and not to the register clock pins. The tree builder left
# the buffers of six self-test signature leaves of top-route-34 at 370 to
# 580 um from their four or five registers; one leaf's routed wire gave its
# registers 241.8 ps of clock-pin slew at the typical corner (limit 150),
# which the placement estimate below did not show. Leaves with a macro clock
# pin keep their buffer where post_cts.tcl put it.
proc has_macro_sink {iterms} {
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

set split_leaves 0
set leaf_copies 0
set unsplit_groups 0
set moved_leaves 0
foreach item $leaves {
    lassign $item net sinks
    set groups [leaf_groups $sinks]
    set buffer [[$net getFirstOutput] getInst]
    if {[llength $groups] < 2} {
        if {[has_macro_sink $sinks]} continue
        lassign [$buffer getLocation] bx by
        lassign [group_centre $sinks] cx cy
        if {(abs($cx - $bx) + abs($cy - $by)) / 1000.0 <= $::leaf_span} continue
        $buffer setLocation $cx $cy
        incr moved_leaves
        continue
    }
    set parent [[clock_input $buffer] getNet]
    $buffer setLocation {*}[group_centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
        set feed [parent_with_room $parent [group_centre $group]]
        if {$feed eq ""} {
            incr unsplit_groups
            continue
        }
        local_clock_buffer [$buffer getMaster] clkleaf $feed $group
        incr leaf_copies
    }
    incr split_leaves
}
puts "wide clock leaves: $split_leaves split, $leaf_copies leaf buffer copies, $unsplit_groups groups left on their leaf for want of a parent with room"
puts "far clock leaves: $moved_leaves leaf buffers moved among their sinks"
estimate_parasitics -placement

# Local drivers for slow register clock pins
# A register that is still left with a slow clock pin gets a buf_8 placed
# among the slow pins of its net.
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= 0.12} continue
    if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [$iterm getNet] $iterm
}
set master [$db findMaster sg13g2_buf_8]
dict for {net iterms} $slow_pins {
    local_clock_buffer $master clkslew $net $iterms
}
puts "slow clock pins: [dict size $slow_pins] local clock buffers"
estimate_parasitics -placement

# Branches to the tiles' first registers
# Each branch root gets delay in front of it until the middle of its sinks'
# range meets the tiles' first registers. Delay cells take the bulk and
# buffers the rest. Should a branch come out later than the tiles, the tile
# tree's root is delayed instead.
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set pad_master [$db findMaster sg13g2_buf_2]
set tile_root [$block findInst clktile_root]
for {set pass 0} {$pass < 3} {incr pass} {
    array unset ::net_ranges
    sink_arrivals
    set target [tile_target]
    set middles {}
    foreach root $::branch_roots {
        lassign [net_range [[clock_output $root] getNet]] low high
        lappend middles [expr {($low + $high) / 2}]
    }
    set latest [tcl::mathfunc::max {*}$middles]
    if {$latest > $target + $::pad_step / 2} {
        set stages [expr {int(floor(($latest - $target) / $::pad_step + 0.5))}]
        insert_chain [clock_input $tile_root] [$tile_root getLocation] $stages $pad_master clkpad
        set target [expr {$target + $stages * $::pad_step}]
    }
    foreach root $::branch_roots middle $middles {
        set need [expr {$target - $middle}]
        set delays [expr {$pass == 0 ? int(floor($need / $::delay_step)) : 0}]
        if {$delays > 0} {
            insert_chain [clock_input $root] [$root getLocation] $delays $delay_master clkdelay
            set need [expr {$need - $delays * $::delay_step}]
        }
        set stages [expr {$pass == 0 ? 0 : int(floor($need / $::pad_step + 0.5))}]
        if {$stages > 0} {
            insert_chain [clock_input $root] [$root getLocation] $stages $pad_master clkpad
        }
        puts [format "pass %d: %s middle %.3f ns, target %.3f ns, %d delay cells, %d buffers" \
            $pass [$root getName] $middle $target $delays $stages]
    }
    estimate_parasitics -placement
}

# Tiles within their own window
set master [$db findMaster sg13g2_buf_2]
set tiles [lmap pin [tile_clock_pins] {list [get_property $pin arrival_max_rise] [sta::sta_to_db_pin $pin]}]
set latest [lindex [lsort -real -index 0 $tiles] end 0]
foreach tile $tiles {
    lassign $tile arrival iterm
    set stages [expr {int(floor(($latest - $::tile_spread - $arrival) / $::pad_step))}]
    if {$stages <= 0} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    insert_chain [clock_input $driver] [$driver getLocation] $stages $master clktile
}
estimate_parasitics -placement

# Registers on inner clock nets
# The tree builder hangs a few registers on nets that also drive buffers of
# the next level, where the clock arrives one or more stages early. In the
# release run's shift mode one such port register, u_col_map/col_bypass[5],
# on a level-5 net in the tiles' channel, was 1.238 ns before the mean (at
# most 1.2). Once the branches are balanced, each register on an inner net
# whose clock arrives more than the window (0.3 ns) before its clock's
# median leaf register moves to the nearest leaf of its own clock with room
# under the fanout limit, if one lies within a leaf's span (150 um), or else
# onto a copy of the nearest leaf's buffer placed among the moved registers.
# A leaf here drives only registers: leaves with SRAM or tile clock pins are
# early on purpose.
proc clock_root {net} {
    for {set stage 0} {$stage < 64} {incr stage} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
array unset ::clock_roots
set register_leaves {}
set inner_registers {}
set leaf_arrivals [dict create]
proc register_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} continue
    set registers {}
    set buffers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[tree_cell $inst] && $iterm eq [clock_input $inst]} {
            incr buffers
        } elseif {![$master isBlock] && [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        } else {
            incr others
        }
    }
    set ::clock_roots($net) [clock_root $net]
    if {$buffers == 0 && $others == 0 && [llength $registers]} {
        lappend register_leaves $net
        foreach iterm $registers { dict lappend leaf_arrivals $::clock_roots($net) [register_arrival $iterm] }
    } elseif {$buffers > 0} {
        foreach iterm $registers { lappend inner_registers [list $iterm [register_arrival $iterm]] }
    }
}
# Registers more than the window (0.3 ns) before their clock's median leaf
# register move
set typical_arrival [dict create]
dict for {root arrivals} $leaf_arrivals {
    set arrivals [lsort -real [lsearch -all -inline -not $arrivals {}]]
    if {[llength $arrivals]} {
        dict set typical_arrival $root [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    }
}
set moved_registers 0
set copied_registers 0
set kept_registers 0
set units [$block getDbUnitsPerMicron]
set span [expr {$::leaf_span * $units}]
set copy_groups [dict create]
set shallow_registers 0
foreach item $inner_registers {
    lassign $item iterm arrival
    set root $::clock_roots([$iterm getNet])
    if {$arrival eq "" || ![dict exists $typical_arrival $root]
            || $arrival >= [dict get $typical_arrival $root] - $::window} continue
    incr shallow_registers
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set nearest 0
    set any ""
    set any_nearest 0
    foreach leaf $register_leaves {
        if {$::clock_roots($leaf) ne $root} continue
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$any eq "" || $distance < $any_nearest} {
            set any $leaf
            set any_nearest $distance
        }
        if {[input_loads $leaf] >= $::max_clock_fanout} continue
        if {$best eq "" || $distance < $nearest} {
            set best $leaf
            set nearest $distance
        }
    }
    if {$best ne "" && $nearest <= $span} {
        $iterm disconnect
        $iterm connect $best
        incr moved_registers
    } elseif {$any ne ""} {
        dict lappend copy_groups $any $iterm
    } else {
        incr kept_registers
    }
}
# Registers with no leaf with room nearby get a copy of the nearest leaf's
# buffer among them, fed from that leaf's parent or a sibling with room, so
# that they stand at the leaves' depth; eight at most on each copy.
dict for {leaf iterms} $copy_groups {
    set buffer [[$leaf getFirstOutput] getInst]
    set parent [[clock_input $buffer] getNet]
    for {set first 0} {$first < [llength $iterms]} {incr first $::max_clock_fanout} {
        set group [lrange $iterms $first [expr {$first + $::max_clock_fanout - 1}]]
        set feed [parent_with_room $parent [group_centre $group]]
        if {$feed eq ""} {
            incr kept_registers [llength $group]
            continue
        }
        local_clock_buffer [$buffer getMaster] clkleaf $feed $group
        incr copied_registers [llength $group]
    }
}
puts "registers on inner clock nets: [llength $inner_registers], $shallow_registers more than\
    $::window ns before their clock's median leaf register: $moved_registers moved to leaves with room,\
    $copied_registers onto copies of a nearby leaf buffer, $kept_registers kept for want of either"
estimate_parasitics -placement

# Early subtrees
# The window ends at the latest sink, but at most half a window above the
# tiles' registers. Padding cannot be taken back after routing, and the latest
# sink on placement estimates may be an outlier: in top-route-21 every other
# subtree was padded up to the north leaf above, 0.63 ns over the target, and
# the padded west branch came out latest once routed. A sink that is late on
# the routed wires is met by the clock ECO, which delays the early ones. Three
# passes catch subtrees that the rounding of a chain left short.
set clock_net [[$block findBTerm clk] getNet]
for {set pass 0} {$pass < 3} {incr pass} {
    array unset ::net_ranges
    sink_arrivals
    set latest_arrival [lindex [net_range $clock_net] 1]
    set window_high [expr {min($latest_arrival, [tile_target] + $::window / 2)}]
    set window_low [expr {$window_high - $::window}]
    set late_sinks [dict filter $::sink_high script {iterm arrival} {expr {$arrival > $window_high}}]
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $::sink_high] 0]
    puts [format "early subtrees pass %d: window %.3f to %.3f ns, %d sinks above it up to %.3f ns (%s/%s)" \
        $pass $window_low $window_high [dict size $late_sinks] $latest_arrival \
        [[$latest getInst] getName] [[$latest getMTerm] getName]]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst] && $iterm eq [clock_input $inst]} { pad_branch $inst $window_low $window_high }
    }
    estimate_parasitics -placement
}

foreach pin [tile_clock_pins] {
    puts [format "%s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
detailed_placement
estimate_parasitics -placement
