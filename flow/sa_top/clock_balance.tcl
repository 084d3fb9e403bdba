# Compute-clock tree balancing of the top, sourced after the SRAM clock pins join their leaf nets

set ::tile_latency 1.22
set ::macro_early 0.4
set ::tile_spread 0.1
set ::window 0.45
set ::pad_step 0.12
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_input {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    return $iterm
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]
}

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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile outline and the channel between the tile rows
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sa_tile"} { lappend tile_boxes [$inst getBBox] }
}
set east_edge [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
set lower_row_top [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMax}]]
set upper_row_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMin}]]
set channel_y [expr {($lower_row_top + $upper_row_bottom) / 2}]
set first_column_end [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMax}]]

# East strip trunk
# The strip beside the upper tile row has no tap of its own. Its leaf buffers
# move to a buf_16 chain that starts at the register tree's buffer nearest the
# channel crossing east of tile column c0 and runs along the channel between
# the tile rows, with a repeater every 350 um at most.
set east_leaves {}
set sum_y 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x > $east_edge && $y > $channel_y - 50000 && $y < $north_edge} {
        lappend east_leaves $inst
        incr sum_y $y
    }
}

set feed ""
set best 1e12
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_clk_regs$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($y - $channel_y) + abs($x - $first_column_end)}]
    if {$distance < $best} {
        set best $distance
        set feed $inst
    }
}

if {[llength $east_leaves] > 0} {
    set start_x [expr {$first_column_end + 15000}]
    set end_x [expr {$east_edge + 20000}]
    set count [expr {int(ceil(($end_x - $start_x) / 350000.0))}]
    set stops {}
    for {set i 0} {$i <= $count} {incr i} {
        lappend stops [list [expr {$start_x + $i * ($end_x - $start_x) / $count}] $channel_y]
    }
    lappend stops [list $end_x [expr {$sum_y / [llength $east_leaves]}]]

    set driver_net [[$feed findITerm X] getNet]
    set master [$db findMaster sg13g2_buf_16]
    foreach stop $stops {
        set repeater [odb::dbInst_create $block $master [$block makeNewInstName NULL clkeast]]
        $repeater setLocation {*}$stop
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block [$block makeNewNetName]]
        $driver_net setSigType CLOCK
        [$repeater findITerm X] connect $driver_net
    }
    foreach leaf $east_leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $driver_net
    }
}
puts "east strip: [llength $east_leaves] leaf buffers on a trunk from [$feed getName]"
estimate_parasitics -placement

# Local drivers for slow register clock pins
# Registers that the clustering left alone on an H-tree tap see up to 0.7 ns
# of slew. Each such group gets a buf_8 placed among its registers.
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
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL clkslew]]
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set local_net [odb::dbNet_create $block [$block makeNewNetName]]
    $local_net setSigType CLOCK
    [$buffer findITerm X] connect $local_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $local_net
    }
}
puts "slew repair: [dict size $slow_pins] local clock buffers"
estimate_parasitics -placement

# Tile clock drivers
# The macro tree reaches the tiles' clock pins with up to 0.9 ns of slew,
# which the tile's own tree was not built for. Each tile gets a buf_16 just
# north of its clock pin.
set master [$db findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sa_tile"} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    insert_chain $pin [list $x [expr {[[$inst getBBox] yMax] + 2000}]] 1 $master clktile
}
estimate_parasitics -placement

# Tiles within their own window
# The macro tree delivers the six tiles up to 0.4 ns apart, over the 0.3 ns
# allowed between them. Early tiles get a chain in front of their driver.
# Two passes, because each chain changes the load on the shared nets.
set master [$db findMaster sg13g2_buf_2]
for {set pass 0} {$pass < 2} {incr pass} {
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
}

# Early branches
# The window ends at the latest sink after the steps above. Three passes
# catch branches that the rounding of a chain left short.
set clock_net [[$block findBTerm clk] getNet]
for {set pass 0} {$pass < 3} {incr pass} {
    array unset ::net_ranges
    sink_arrivals
    set window_high [lindex [net_range $clock_net] 1]
    set window_low [expr {$window_high - $::window}]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst] && $iterm eq [clock_input $inst]} { pad_branch $inst $window_low $window_high }
    }
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
