# sa_top macro, tile and pin placement

source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

set site_width 0.48
set row_height 3.78

# Instances of one master whose names match a pattern. The capture groups
# of the pattern become the index of each instance, for example {0 3}.
proc find_instances {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set groups [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
        if {![llength $groups]} continue
        dict set found $groups $inst
    }
    if {[dict size $found] != $count} {
        error "expected $count instances of $master matching $pattern, found [dict size $found]"
    }
    return $found
}

proc master_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Lower-left corner snapped down to the site and row grid of the core. LOCKED
# keeps the macro placer off the instance.
proc place {inst x y orient} {
    global core_left core_bottom site_width row_height
    set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

proc blockage {left bottom right top {soft 0}} {
    global core_left core_bottom core_right core_top units
    set left [expr {max($left, $core_left)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set right [expr {min($right, $core_right)}]
    set top [expr {min($top, $core_top)}]
    if {$right <= $left || $top <= $bottom} return
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
        [expr {round($right * $units)}] [expr {round($top * $units)}]]
    if {$soft} {
        $box setSoft
    }
}

# A halo is a ring of four blockages, not one box over the macro: the flow's
# macro placer counts blockages and macros apart and would find the core full.
proc halo {inst margin} {
    global units
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $units}]
    set bottom [expr {double([$box yMin]) / $units}]
    set right [expr {double([$box xMax]) / $units}]
    set top [expr {double([$box yMax]) / $units}]
    blockage [expr {$left - $margin}] [expr {$bottom - $margin}] $left [expr {$top + $margin}]
    blockage $right [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
    blockage $left [expr {$bottom - $margin}] $right $bottom
    blockage $left $top $right [expr {$top + $margin}]
}

proc require_at_least {what value least} {
    if {$value < $least - 1e-6} {
        error [format "floorplan: %s is %.2f um, needs %.2f" $what $value $least]
    }
}

# Objects
set tiles [find_instances sa_tile {^u_tile_r(\d)_c(\d)$} 6]
set act_macros [find_instances RM_IHPSG13_1P_256x48_c2_bm_bist {u_act_b(\d)_m(\d)[./]u_macro$} 8]
set wgt_macros [find_instances RM_IHPSG13_1P_256x48_c2_bm_bist {u_wgt_b(\d)_m(\d)[./]u_macro$} 4]
set psum_macros [find_instances RM_IHPSG13_2P_256x32_c2_bm_bist {(\d+)\D*u_psum[./]u_macro$} 8]

lassign [master_size [lindex [dict values $tiles] 0]] tile_width tile_height
lassign [master_size [lindex [dict values $act_macros] 0]] buffer_width buffer_height
lassign [master_size [lindex [dict values $psum_macros] 0]] psum_width psum_height

# Partial-sum band
# Two rows of four along the south edge, both facing one channel: the lower
# row mirrored (pins north), the upper row unmirrored (pins south). Logical
# columns 2k and 2k+1 share position k from the west, odd ones in the lower
# row. The channel holds every drain column, the output engine and the
# self-test's signature registers, so that the only data crossing the upper
# row are the tiles' 216 sum bits, through its three gaps. Its height comes
# from the channel's cell census at no more than 55% local density.
set psum_channel 234.0
set psum_gap [expr {($core_right - $core_left - 4 * $psum_width) / 3}]
require_at_least "the gap between partial-sum macros" $psum_gap 140.0
set psum_upper_y [expr {$core_bottom + ceil(($psum_height + $psum_channel) / $row_height) * $row_height}]
set psum_channel_bottom [expr {$core_bottom + $psum_height}]
dict for {index inst} $psum_macros {
    set column [lindex $index 0]
    set x [expr {$core_left + ($column / 2) * ($psum_width + $psum_gap)}]
    if {$column % 2 == 0} {
        place $inst $x $psum_upper_y R0
    } else {
        place $inst $x $core_bottom MX
    }
}
set psum_top [expr {$psum_upper_y + $psum_height}]

# Tiles
# An 80 um drain strip under the array carries the tiles' sums east and west
# to the gaps.
# Channels of 30 um let east pins meet west pins and south pins meet north pins,
# and leave room for hold buffers on the hop between tiles. A 100 um strip east
# of column c2 carries its act_out and act_skip_out back to the self-test.
set drain_strip 80.0
set tile_channel 30.0
set east_strip 100.0
set tile_pitch_x [expr {floor(($tile_width + $tile_channel) / $site_width) * $site_width}]
set tile_pitch_y [expr {floor(($tile_height + $tile_channel) / $row_height) * $row_height}]
set array_left [expr {$core_right - $east_strip - 2 * $tile_pitch_x - $tile_width}]
set array_left [expr {$core_left + floor(($array_left - $core_left) / $site_width) * $site_width}]
set array_bottom [expr {$psum_top + $drain_strip}]
set array_bottom [expr {$core_bottom + ceil(($array_bottom - $core_bottom) / $row_height) * $row_height}]
set array_top [expr {$array_bottom + $tile_pitch_y + $tile_height}]
set channel_x [expr {$tile_pitch_x - $tile_width}]
set channel_y [expr {$tile_pitch_y - $tile_height}]
dict for {index inst} $tiles {
    lassign $index row column
    place $inst [expr {$array_left + $column * $tile_pitch_x}] \
        [expr {$array_bottom + (1 - $row) * $tile_pitch_y}] R0
}

# Weight buffers
# One row along the north edge, pins facing south onto the weight feeder, with
# both banks of macro 0 (logical columns 0 to 3) west of macro 1.
set wgt_gap 20.0
set wgt_y [expr {$core_top - $buffer_height}]
set wgt_left [expr {$core_right - 4 * $buffer_width - 3 * $wgt_gap}]
require_at_least "the weight feeder" [expr {$wgt_y - $array_top}] 200.0
dict for {index inst} $wgt_macros {
    lassign $index bank macro
    set slot [expr {2 * $macro + $bank}]
    place $inst [expr {$wgt_left + $slot * ($buffer_width + $wgt_gap)}] $wgt_y R0
}

# Activation buffers
# Four ping-pong pairs along the west edge. Pair m holds array rows 4m to 4m+3,
# so it is centred on those rows of tile row m/2. Bank 0 sits above the pair's
# channel (R0, pins down) and bank 1 below it (MX, pins up).
set act_channel 60.0
require_at_least "the activation feeder" [expr {$array_left - $core_left - $buffer_width}] 300.0
dict for {index inst} $act_macros {
    lassign $index bank macro
    set tile_top [expr {$array_top - ($macro / 2) * $tile_pitch_y}]
    set centre [expr {$tile_top - (2 * ($macro % 2) + 1) * $tile_height / 4}]
    if {$bank == 0} {
        set y [expr {$core_bottom + ceil(($centre + $act_channel / 2 - $core_bottom) / $row_height - 1e-6) * $row_height}]
        place $inst $core_left $y R0
    } else {
        place $inst $core_left [expr {$centre - $act_channel / 2 - $buffer_height}] MX
    }
}

# Keep-outs
# A 5 um halo keeps cells off the SRAM edges and their Metal2 pins, and 2 um
# around the tiles. The channels between tiles are soft, so that only repair
# buffers go there.
foreach inst [concat [dict values $act_macros] [dict values $wgt_macros] [dict values $psum_macros]] {
    halo $inst 5.0
}
foreach inst [dict values $tiles] {
    halo $inst 2.0
}
# The activation stack's pins face its four pair channels. Between two pairs
# lies a gap with no pins, where the placer put buffer and stream logic whose
# nets then crossed a macro to reach a pair channel. Those gaps stay free of
# cells and carry only wires.
set act_boxes {}
foreach inst [dict values $act_macros] {
    set box [$inst getBBox]
    lappend act_boxes [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}] \
        [expr {double([$box xMax]) / $units}]]
}
set act_boxes [lsort -real -index 0 $act_boxes]
for {set pair 1} {$pair < 4} {incr pair} {
    lassign [lindex $act_boxes [expr {2 * $pair - 1}]] - below_top right
    lassign [lindex $act_boxes [expr {2 * $pair}]] above_bottom
    blockage $core_left [expr {$below_top + 5.0}] [expr {$right + 5.0}] [expr {$above_bottom - 5.0}]
}
# Above the stack the stream input's ports face the host, but its datapath
# writes all eight macros through their pair channels, which open east onto
# the activation feeder. Placed by its ports, over the stack, that datapath
# reached the pair channels across the top macro, whose Metal4 supply pins
# leave no track for it (all 803 router markers of top-route-10, beside the
# top pair). A soft blockage above the stack keeps that logic east of the
# macros' edge, so that its wires come down beside the stack and enter each
# pair channel from the east; only the port buffers stay by the pins.
lassign [lindex $act_boxes end] - stack_top stack_right
blockage $core_left [expr {$stack_top + 5.0}] [expr {$stack_right + 5.0}] $core_top 1
for {set column 1} {$column < 3} {incr column} {
    set x [expr {$array_left + $column * $tile_pitch_x - $channel_x}]
    blockage $x $array_bottom [expr {$x + $channel_x}] $array_top 1
}
blockage $array_left [expr {$array_bottom + $tile_height}] [expr {$array_left + 3 * $tile_pitch_x}] \
    [expr {$array_bottom + $tile_pitch_y}] 1
# The drain strip and the upper row's gaps hold only repeaters, so that no
# drain or output cell lands north of the row, away from its macro.
blockage $core_left [expr {$psum_top + 5.0}] $core_right [expr {$array_bottom - 2.0}] 1
for {set gap 0} {$gap < 3} {incr gap} {
    set x [expr {$core_left + ($gap + 1) * $psum_width + $gap * $psum_gap}]
    blockage [expr {$x + 5.0}] $psum_upper_y [expr {$x + $psum_gap - 5.0}] [expr {$psum_top + 5.0}] 1
}

# Ports
# Every port sits on the west edge, on Metal3. Stream input, register port
# and interrupt face the host above the activation stack, clocks and scan sit
# at the channel between the tile rows, where the clock trunk turns east, and
# stream output sits at the partial-sum channel's mouth beside the output
# engine. Pins that cross a buffer macro's row keep four tracks apart, room
# for each route to step up to Metal5; the stream output keeps two.
proc bits {name width {descending 1}} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [expr {$descending ? [lreverse $names] : $names}]
}

# FIRM keeps the pin placer from moving the pins again.
proc place_group {ports centre pitch lowest highest} {
    set span [expr {([llength $ports] - 1) * $pitch}]
    set y [expr {$centre + $span / 2}]
    require_at_least "room for [lindex $ports 0] and the rest of its group" \
        [expr {$highest - $lowest}] $span
    set y [expr {min($y, $highest)}]
    set y [expr {max($y - $span, $lowest) + $span}]
    foreach port $ports {
        ::yasawa::place_edge_pin $port west Metal3 $y
        foreach pin [[[ord::get_db_block] findBTerm $port] getBPins] {
            $pin setPlacementStatus FIRM
        }
        set y [expr {$y - $pitch}]
    }
}

set pin_pitch [expr {4 * [lindex [::yasawa::track_pitch Metal3] 0]}]
set act_stack_top [expr {$array_top - $tile_height / 4 + $act_channel / 2 + $buffer_height}]
set act_stack_bottom [expr {$array_bottom + $tile_height / 4 - $act_channel / 2 - $buffer_height}]

set stream_in [concat [bits s_axis_tdata 128] [bits s_axis_tuser 11] \
    s_axis_tvalid s_axis_tlast s_axis_tready]
set register_port [concat reg_req reg_we [bits reg_addr 8] [bits reg_wdata 32] reg_ack [bits reg_rdata 32] irq]
place_group [concat $stream_in $register_port] [expr {($act_stack_top + $core_top) / 2}] $pin_pitch \
    $psum_top $core_top

set middle [concat cfg_clk cfg_rst_n scan_en test_mode [bits scan_in 16 0] clk rst_n [bits scan_out 16 0]]
place_group $middle [expr {$array_bottom + $tile_height + $channel_y / 2}] $pin_pitch \
    $act_stack_bottom $act_stack_top

set stream_out [concat m_axis_tvalid m_axis_tlast m_axis_tready [bits m_axis_tdata 128]]
place_group $stream_out [expr {($psum_channel_bottom + $psum_upper_y) / 2}] [expr {$pin_pitch / 2}] \
    [expr {$psum_channel_bottom + 6.0}] [expr {$psum_upper_y - 6.0}]

puts [format "floorplan: array at (%.2f, %.2f), tile pitch %.2f x %.2f, channels %.2f x %.2f, partial-sum gaps %.2f, channel %.2f, weight feeder %.2f, activation feeder %.2f" \
    $array_left $array_bottom $tile_pitch_x $tile_pitch_y $channel_x $channel_y $psum_gap [expr {$psum_upper_y - $psum_channel_bottom}] [expr {$wgt_y - $array_top}] \
    [expr {$array_left - $core_left - $buffer_width}]]
