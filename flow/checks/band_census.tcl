# Nets across the upper partial-sum row, and the cells its channel must hold
# BAND_ODB database (2_floorplan or later), CHECK_REPORT report path

set gap_limit 0.60
set density_limit 0.55
set psum_master RM_IHPSG13_2P_256x32_c2_bm_bist
set hold_master sg13g2_dlygate4sd3_1
set scan_chains 16
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    set scan_chains $::env(SCAN_CHAINS)
}
set fastroute_tcl [file join [file dirname [file normalize [info script]]] .. sa_top fastroute.tcl]
if {[info exists ::env(BAND_FASTROUTE_TCL)] && $::env(BAND_FASTROUTE_TCL) ne ""} {
    set fastroute_tcl $::env(BAND_FASTROUTE_TCL)
}

# Cells that belong in the channel, by instance path. Flops of the self-test
# outside these paths stay north.
set channel_paths {
    {^g_drain\\\[\d+\\\]\.u_drain_column/}
    {^u_out_engine/}
    {^u_selftest/g_column_misr\\\[\d+\\\]\.u_misr/}
    {^u_selftest/(sig_column_q|candidate_q|\w*signature\w*_q)\\\[}
}
# Loose gates of the top and the self-test follow their neighbours
set loose_path {^(u_selftest/)?[^/]*$}

proc check_error {message} {
    puts "ERROR: $message"
    exit 2
}

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

proc is_sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

proc is_tie {master} {
    return [regexp {tie(hi|lo)} [$master getName]]
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

if {![info exists ::env(CHECK_REPORT)] || $::env(CHECK_REPORT) eq ""} {
    check_error "CHECK_REPORT is not set"
}
if {![info exists ::env(BAND_ODB)] || $::env(BAND_ODB) eq ""} {
    check_error "BAND_ODB is not set"
}
set path $::env(BAND_ODB)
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
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set lines [list "Partial-sum band of [$block getName] in $path"]
set failures {}

# Partial-sum rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $psum_master} continue
    if {![$inst isPlaced]} {
        check_error "partial-sum macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend macros [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set rows {}
foreach macro [lsort -real -index 2 $macros] {
    dict lappend rows [format %.3f [lindex $macro 2]] $macro
}
if {[llength $macros] != 8 || [dict size $rows] != 2} {
    check_error "expected two rows of four $psum_master, found [llength $macros] macros in [dict size $rows] rows"
}
set lower_row [lsort -real -index 1 [lindex [dict values $rows] 0]]
set upper_row [lsort -real -index 1 [lindex [dict values $rows] 1]]
if {[llength $upper_row] != 4} {
    check_error "the upper partial-sum row holds [llength $upper_row] macros, not four"
}
lassign [lindex $upper_row 0] - - upper_bottom - upper_top
set lower_top [lindex [lindex $lower_row 0] 4]
set row_middle [expr {($upper_bottom + $upper_top) / 2}]

# Pin side of the upper row, from its macros' signal pins
set pin_y 0.0
set pin_count 0
foreach macro $upper_row {
    foreach iterm [[lindex $macro 0] getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set pin_y [expr {$pin_y + [microns [$box yMin]] + [microns [$box yMax]]}]
        incr pin_count 2
    }
}
set upper_pins [expr {$pin_y / $pin_count > $row_middle ? "north" : "south"}]
lappend lines [format "  upper row        y %.2f to %.2f, pins facing %s" $upper_bottom $upper_top $upper_pins]
lappend lines [format "  channel          y %.2f to %.2f, %.2f um between the rows" $lower_top $upper_bottom \
    [expr {$upper_bottom - $lower_top}]]

# Halos, from the hard blockages that touch a macro
proc halo_width {left bottom right top side} {
    set width 0.0
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
        set touches [switch $side {
            west  {expr {abs($x2 - $left) < 0.01 && $y1 < $top && $y2 > $bottom}}
            east  {expr {abs($x1 - $right) < 0.01 && $y1 < $top && $y2 > $bottom}}
            south {expr {abs($y2 - $bottom) < 0.01 && $x1 < $right && $x2 > $left}}
            north {expr {abs($y1 - $top) < 0.01 && $x1 < $right && $x2 > $left}}
        }]
        if {$touches} {
            set width [expr {max($width, [switch $side {west - east {expr {$x2 - $x1}} default {expr {$y2 - $y1}}}])}]
        }
    }
    return $width
}

# Vertical capacity in the gaps
# Tracks come from the database, and each layer keeps the share of them that
# the global router is left with after the flow's layer adjustment.
if {![file isfile $fastroute_tcl]} {
    check_error "missing global-route settings $fastroute_tcl"
}
set channel [open $fastroute_tcl]
set fastroute [read $channel]
close $channel
set adjustments {}
foreach {- layers value} [regexp -all -inline -line {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)} $fastroute] {
    lassign [split $layers -] first last
    if {$last eq ""} {
        set last $first
    }
    set inside 0
    foreach layer [[$database getTech] getLayers] {
        if {[$layer getName] eq $first} {
            set inside 1
        }
        if {$inside} {
            dict set adjustments [$layer getName] $value
        }
        if {[$layer getName] eq $last} {
            set inside 0
        }
    }
}
if {![regexp -line {^\s*set_routing_layers\s+-signal\s+(\w+)-(\w+)} $fastroute - bottom_layer top_layer]} {
    check_error "no signal layer range in $fastroute_tcl"
}
set vertical_layers {}
set inside 0
foreach layer [[$database getTech] getLayers] {
    if {[$layer getName] eq $bottom_layer} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
        lappend vertical_layers $layer
    }
    if {[$layer getName] eq $top_layer} {
        set inside 0
    }
}

set gaps {}
for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $upper_row $index] west_macro - bottom gap_left top
    lassign [lindex $upper_row [expr {$index + 1}]] east_macro gap_right
    set west_halo [halo_width {*}[lrange [lindex $upper_row $index] 1 4] east]
    set east_halo [halo_width {*}[lrange [lindex $upper_row [expr {$index + 1}]] 1 4] west]
    set usable_left [expr {$gap_left + $west_halo}]
    set usable_right [expr {$gap_right - $east_halo}]
    set capacity {}
    foreach layer $vertical_layers {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            check_error "no track grid on [$layer getName]"
        }
        set tracks 0
        foreach x [$grid getGridX] {
            set x [microns $x]
            if {$x >= $usable_left && $x <= $usable_right} {
                incr tracks
            }
        }
        set kept [expr {1.0 - [dict get [dict merge [dict create [$layer getName] 0.0] $adjustments] [$layer getName]]}]
        dict set capacity [$layer getName] [list $tracks [expr {int(floor($tracks * $kept))}]]
    }
    lappend gaps [dict create left $gap_left right $gap_right width [expr {$gap_right - $gap_left}] \
        halo [list $west_halo $east_halo] centre [expr {($gap_left + $gap_right) / 2}] capacity $capacity]
}

# Standard cells: by position once placed, by instance path before
set cells 0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr cells
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$cells == 0} {
    check_error "no standard cells in $path"
}
set by_position [expr {$placed >= 0.95 * $cells}]
lappend lines [format "  standard cells   %d, %d placed: sides taken by %s" $cells $placed \
    [expr {$by_position ? "position" : "instance path"}]]

# Side of every cell by its path, with loose gates pulled to the side that
# all their drivers or all their loads are on
array set belongs {}
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set name [$inst getName]
    set side north
    foreach pattern $channel_paths {
        if {[regexp $pattern $name]} {
            set side channel
            break
        }
    }
    set belongs($name) $side
    if {$side eq "north" && [regexp $loose_path $name] && ![is_sequential $master] && ![is_tie $master]} {
        lappend loose $inst
    }
}

proc cell_side {inst} {
    if {$::by_position} {
        set box [$inst getBBox]
        return [expr {[microns [$box yMin]] + [microns [$box yMax]] > 2 * $::row_middle ? "north" : "channel"}]
    }
    return $::belongs([$inst getName])
}

proc pin_side {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [expr {[microns [$box yMin]] + [microns [$box yMax]] > 2 * $::row_middle ? "north" : "channel"}]
    }
    return [cell_side $inst]
}

proc bterm_side {bterm} {
    set box [$bterm getBBox]
    if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin]} {
        check_error "port [$bterm getName] is not placed"
    }
    return [expr {[microns [$box yMin]] + [microns [$box yMax]] > 2 * $::row_middle ? "north" : "channel"}]
}

set pulled 0
set moved 1
while {$moved} {
    set moved 0
    foreach inst $loose {
        set name [$inst getName]
        if {$belongs($name) eq "channel"} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set other_inst [$other getInst]
                if {[is_tie [$other_inst getMaster]]} continue
                if {[[$other_inst getMaster] isBlock]} {
                    set side [pin_side $other]
                } else {
                    set side $belongs([$other_inst getName])
                }
                if {[$iterm isOutputSignal]} {
                    lappend outputs $side
                } elseif {[$other isOutputSignal]} {
                    lappend inputs $side
                }
            }
            foreach bterm [$net getBTerms] {
                lappend inputs [bterm_side $bterm]
                lappend outputs [bterm_side $bterm]
            }
        }
        set inputs [lsort -unique $inputs]
        set outputs [lsort -unique $outputs]
        if {$inputs eq "channel" || $outputs eq "channel"} {
            set belongs($name) channel
            incr pulled
            set moved 1
        }
    }
}
lappend lines "  loose gates      $pulled of [llength $loose] pulled into the channel by their drivers or loads"


# Role of a pin in a net: the crossing is charged to the kind of pin that
# makes it, so that a flop output that only reaches the far side through a
# scan input counts as a chain hop.
proc pin_role {mterm} {
    set name [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK"} {
        return clock
    }
    switch -regexp -- $name {
        {^(RESET_B|SET_B)$} {return reset}
        {^SCE$} {return scan_enable}
        {^SCD$} {return scan_data}
    }
    return function
}


# Column of a drain or signature cell, for its x before placement
proc column_of {name} {
    if {[regexp {^g_drain\\\[(\d+)\\\]} $name - column]} {
        return $column
    }
    if {[regexp {^u_selftest/g_column_misr\\\[(\d+)\\\]} $name - column]} {
        return [expr {min($column, 7)}]
    }
    return ""
}

array set macro_centre {}
foreach macro $macros {
    lassign $macro inst left - right
    set column [column_of [$inst getName]]
    if {$column ne ""} {
        set macro_centre($column) [expr {($left + $right) / 2}]
    }
}
if {[array size macro_centre] != 8} {
    check_error "partial-sum macros are not named g_drain\[0\] to g_drain\[7\]"
}

proc pin_x {object} {
    if {[string match *BTerm* $object]} {
        set box [$object getBBox]
        return [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock] || $::by_position} {
        set box [$object getBBox]
        return [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    }
    set column [column_of [$inst getName]]
    if {$column ne ""} {
        return $::macro_centre($column)
    }
    return ""
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Kind of a crossing net
set kinds {
    sums "sums"
    drain "drain and slot control"
    select "column selects"
    error "error injection and counts"
    signature "signatures and handshakes"
    clock "clock"
    reset "reset"
    scan "scan enable and chains"
    other "other"
}
set west_kinds {drain select error signature clock reset scan}

proc function_kind {name} {
    set name [string map {\\ ""} $name]
    switch -regexp -- $name {
        {^bottom_sums\[} {return sums}
        {^(drain_(start|slot|accumulate|emit|shift|done|read)|pass_drained|slot_done|engine_(idle|read|address))} {return drain}
        {^(take_prev|take_next|col_enable|col_bypass|leave_skip|fault_col)} {return select}
        {^(inj_|psum_(corr|unc)_count|read_(corrected|uncorrectable))} {return error}
        {^(st_|u_selftest/)} {return signature}
        {^(scan_en|test_mode)$} {return scan}
        {^(clk|cfg_clk)$} {return clock}
        {^(rst_n|cfg_rst_n|rst_n_sync|cfg_rst_n_sync)$} {return reset}
    }
    return other
}

set tie_nets 0
set crossing {}
set stitched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    set driver_inst ""
    set tied 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_physical $master]} continue
        if {[$iterm isOutputSignal]} {
            if {[is_tie $master]} {
                set tied 1
            }
            set driver_inst $inst
            set role driver
        } else {
            set role [pin_role [$iterm getMTerm]]
        }
        lappend pins [list [pin_side $iterm] $role $iterm]
    }
    if {$tied} {
        incr tie_nets
        continue
    }
    foreach bterm [$net getBTerms] {
        set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "function"}]
        lappend pins [list [bterm_side $bterm] $role $bterm]
    }
    foreach pin $pins {
        lassign $pin - role object
        if {$role eq "scan_data" && $driver_inst ne "" && [$object getInst] ne $driver_inst} {
            set stitched 1
        }
    }
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]] < 2} continue

    # The crossing goes to the first kind of pin that makes it
    set kind ""
    foreach {roles role_kind} {{driver function} function {driver function clock} clock
            {driver function clock reset} reset {driver function clock reset scan_enable scan_data} scan} {
        set sides {}
        foreach pin $pins {
            if {[lindex $pin 1] in $roles} {
                lappend sides [lindex $pin 0]
            }
        }
        if {[llength [lsort -unique $sides]] == 2} {
            set kind $role_kind
            break
        }
    }
    set signal [function_kind [$net getName]]
    if {$kind eq "function" || $signal in {clock reset scan}} {
        set kind $signal
    }
    if {[$net getSigType] eq "CLOCK"} {
        set kind clock
    }

    set north_x {}
    set channel_x {}
    foreach pin $pins {
        set x [pin_x [lindex $pin 2]]
        if {$x eq ""} continue
        if {[lindex $pin 0] eq "north"} {
            lappend north_x $x
        } else {
            lappend channel_x $x
        }
    }
    lappend crossing [list [$net getName] $kind [mean $north_x] [mean $channel_x]]
}

# Gap of each crossing net
# Sums take the gap that makes the shortest path from their tile pin to their
# macro, and so does anything else that has no reason to go west. Control,
# clock, reset and scan take the west gap, nearest the host.
proc pick_gap {north channel} {
    if {$north eq ""} {
        set north $channel
    }
    if {$channel eq ""} {
        set channel $north
    }
    if {$north eq ""} {
        return 0
    }
    set best 0
    set best_cost ""
    for {set index 0} {$index < 3} {incr index} {
        set centre [dict get [lindex $::gaps $index] centre]
        set cost [expr {abs($north - $centre) + abs($channel - $centre) + 1e-3 * abs($channel - $centre)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    return $best
}

array set load {}
array set signals {}
foreach entry $crossing {
    lassign $entry name kind north channel
    set gap [expr {$kind in $west_kinds ? 0 : [pick_gap $north $channel]}]
    incr load($gap,$kind)
    regsub -all {\\?\[\d+\\?\]} [string map {\\ ""} $name] {} group
    regsub {^(.*/)?_\d+_$} $group {\1(gates)} group
    regsub {(^|/)net\d+$} $group {\1(flow nets)} group
    incr signals($group|$kind|[expr {$gap + 1}])
}

# Scan chains before stitching
# Each chain that visits the channel enters and leaves it once, and the
# stitcher fills chains by placement, so the channel's scan flops make up
# whole chains.
set scan_flops 0
set channel_scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_sequential $master]} continue
    if {[$master findMTerm SCD] eq "NULL"} continue
    incr scan_flops
    if {[cell_side $inst] eq "channel"} {
        incr channel_scan_flops
    }
}
set chain_note ""
if {!$stitched && $scan_flops > 0} {
    set per_chain [expr {double($scan_flops) / $scan_chains}]
    set estimate [expr {2 * int(ceil($channel_scan_flops / $per_chain))}]
    incr load(0,scan) $estimate
    set key "scan chains (estimate)|scan|1"
    set signals($key) $estimate
    set chain_note [format "scan chains not stitched: %d of %d scan flops in the channel, %d chains, %d chain nets estimated" \
        $channel_scan_flops $scan_flops $scan_chains $estimate]
}

lappend lines "" "Nets across the upper row: [llength $crossing] found in the netlist, tie nets left out ($tie_nets, each tie cell sits at its load)"
if {$chain_note ne ""} {
    lappend lines "  $chain_note"
}
set header [format "  %-28s" "kind"]
for {set index 0} {$index < 3} {incr index} {
    append header [format " %8s" "gap [expr {$index + 1}]"]
}
lappend lines "$header    total"
set totals {0 0 0}
foreach {kind label} $kinds {
    set line [format "  %-28s" $label]
    set sum 0
    for {set index 0} {$index < 3} {incr index} {
        set count [expr {[info exists load($index,$kind)] ? $load($index,$kind) : 0}]
        append line [format " %8d" $count]
        lset totals $index [expr {[lindex $totals $index] + $count}]
        incr sum $count
    }
    lappend lines [format "%s %8d" $line $sum]
}
set line [format "  %-28s" total]
foreach total $totals {
    append line [format " %8d" $total]
}
lappend lines [format "%s %8d" $line [tcl::mathop::+ {*}$totals]]

lappend lines "" "Gaps of the upper row against their vertical tracks (usable after halos and the global-route adjustment)"
lappend lines [format "  %-6s %-20s %-7s %-10s %s" gap "x (um)" width halos "tracks by layer, kept by the global router"]
for {set index 0} {$index < 3} {incr index} {
    set gap [lindex $gaps $index]
    set usable 0
    set text ""
    dict for {layer counts} [dict get $gap capacity] {
        lassign $counts tracks kept
        append text [format "%s %d of %d, " $layer $kept $tracks]
        incr usable $kept
    }
    set share [expr {$usable > 0 ? double([lindex $totals $index]) / $usable : 1e9}]
    lappend lines [format "  %-6d %-20s %-7.2f %-10s %s%d usable, load %d nets = %.0f %%" [expr {$index + 1}] \
        [format "%.2f-%.2f" [dict get $gap left] [dict get $gap right]] [dict get $gap width] \
        [join [lmap halo [dict get $gap halo] {format %.1f $halo}] /] $text $usable [lindex $totals $index] [expr {100 * $share}]]
    if {$share > $gap_limit} {
        lappend failures [format "gap %d carries %d nets on %d usable vertical tracks (%.0f %%, limit %.0f %%)" \
            [expr {$index + 1}] [lindex $totals $index] $usable [expr {100 * $share}] [expr {100 * $gap_limit}]]
    }
}

lappend lines "" "Crossing nets by signal"
lappend lines [format "  %-56s %-28s %4s %6s" signal kind gap nets]
foreach key [lsort [array names signals]] {
    lassign [split $key |] group kind gap
    lappend lines [format "  %-56s %-28s %4s %6d" $group [dict get $kinds $kind] $gap $signals($key)]
}

# Channel cell census
# Cells that belong in the channel by instance path, with the area that
# the flow adds later: scan flops where the netlist still has plain ones, and
# one delay cell of hold padding on every macro input driven by a register.
set segments {}
set segment_left $core_left
for {set index 0} {$index < 4} {incr index} {
    set segment_right [expr {$index < 3 ? [dict get [lindex $gaps $index] centre] : $core_right}]
    lappend segments [list $segment_left $segment_right]
    set segment_left $segment_right
}
proc segment_of {x} {
    for {set index 0} {$index < 4} {incr index} {
        if {$x < [lindex $::segments $index 1]} {
            return $index
        }
    }
    return 3
}

set hold_cell [$database findMaster $hold_master]
if {$hold_cell eq "NULL"} {
    check_error "no $hold_master in the libraries"
}
set hold_area [area_of $hold_cell]
array set group_area {}
array set segment_area {}
set scan_extra 0.0
set plain_flops 0
set scan_twin {}
set placed_channel_area 0.0
set strayed_area 0.0
set strayed 0
set channel_area 0.0
set channel_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set name [$inst getName]
    set area [area_of $master]
    if {$by_position} {
        set box [$inst getBBox]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        if {$y > $lower_top && $y < $upper_bottom} {
            set placed_channel_area [expr {$placed_channel_area + $area}]
        }
    }
    if {$belongs($name) ne "channel"} continue
    if {$by_position && [cell_side $inst] ne "channel"} {
        incr strayed
        set strayed_area [expr {$strayed_area + $area}]
    }
    incr channel_cells
    set channel_area [expr {$channel_area + $area}]
    switch -regexp -- $name {
        {^g_drain} {set group "drain columns"}
        {^u_out_engine/} {set group "output engine"}
        {^u_selftest/g_column_misr} {set group "self-test MISRs"}
        {^u_selftest/} {set group "self-test signature logic"}
        default {set group "top-level gates"}
    }
    if {[is_tie $master]} {
        set group "tie cells"
    }
    set group_area($group) [expr {[info exists group_area($group)] ? $group_area($group) + $area : $area}]

    # Plain flop that scan insertion will replace with its scan twin
    set extra 0.0
    if {[is_sequential $master] && [$master findMTerm SCD] eq "NULL"} {
        set twin [$database findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
        if {$twin ne "NULL"} {
            set extra [expr {[area_of $twin] - $area}]
            set scan_extra [expr {$scan_extra + $extra}]
            incr plain_flops
            dict set scan_twin [$master getName] [list [$twin getName] $extra]
        }
    }
    set column [column_of $name]
    set segment [expr {$column eq "" ? 0 : [segment_of $macro_centre($column)]}]
    set segment_area($segment) [expr {([info exists segment_area($segment)] ? $segment_area($segment) : 0.0) + $area + $extra}]
}

# Register behind a macro input, through any buffers that the flow added
proc driven_by_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [$driver getMaster]
        if {[is_sequential $master]} {
            return 1
        }
        if {![regexp {_(buf|dlygate)} [$master getName]]} {
            return 0
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

set hold_pins 0
foreach macro $macros {
    set inst [lindex $macro 0]
    set segment [segment_of [expr {([lindex $macro 1] + [lindex $macro 3]) / 2}]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[driven_by_register [$iterm getNet]]} {
            incr hold_pins
            set segment_area($segment) [expr {([info exists segment_area($segment)] ? $segment_area($segment) : 0.0) + $hold_area}]
        }
    }
}
set hold_total [expr {$hold_pins * $hold_area}]
set total_area [expr {$channel_area + $scan_extra + $hold_total}]

set upper_halo [halo_width {*}[lrange [lindex $upper_row 0] 1 4] south]
set lower_halo [halo_width {*}[lrange [lindex $lower_row 0] 1 4] north]
set channel_width [expr {$core_right - $core_left}]
set needed [expr {$total_area / ($density_limit * $channel_width) + $upper_halo + $lower_halo}]
set height [expr {$upper_bottom - $lower_top}]
set density [expr {$total_area / ($channel_width * max($height - $upper_halo - $lower_halo, 1e-3))}]

lappend lines "" "Cells that belong in the channel: $channel_cells"
foreach group [lsort [array names group_area]] {
    lappend lines [format "  %-34s %10.0f um2" $group $group_area($group)]
}
lappend lines [format "  %-34s %10.0f um2" "netlist area" $channel_area]
dict for {plain twin} $scan_twin {
    lappend lines [format "  scan flops: %s becomes %s, %.2f um2 more" $plain {*}$twin]
}
lappend lines [format "  %-34s %10.0f um2 (%d plain flops)" "scan flops' extra area" $scan_extra $plain_flops]
lappend lines [format "  %-34s %10.0f um2 (%d register-driven macro inputs, one %s of %.2f um2 each)" \
    "hold buffers" $hold_total $hold_pins $hold_master $hold_area]
lappend lines [format "  %-34s %10.0f um2" "total" $total_area]
lappend lines [format "  channel width %.2f um, halos %.1f and %.1f um: height needed at %.0f %% is %.1f um, and the floorplan has %.1f um (%.1f %% local density)" \
    $channel_width $upper_halo $lower_halo [expr {100 * $density_limit}] $needed $height [expr {100 * $density}]]
if {$needed > $height + 1e-6} {
    lappend failures [format "the channel is %.1f um high and needs %.1f um at %.0f %% density" $height $needed [expr {100 * $density_limit}]]
}

lappend lines "" "Channel by segment (x split at the gap centres, the output engine and signature logic counted in the west segment)"
for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $segments $index] left right
    set area [expr {[info exists segment_area($index)] ? $segment_area($index) : 0.0}]
    set width [expr {$right - $left}]
    lappend lines [format "  segment %d  x %7.2f-%7.2f  %9.0f um2  height needed %6.1f um%s" [expr {$index + 1}] $left $right \
        $area [expr {$area / ($density_limit * $width) + $upper_halo + $lower_halo}] [expr {$index == 0 ? " (west end)" : ""}]]
}

if {$by_position} {
    lappend lines "" "Placement"
    lappend lines [format "  cells placed between the rows      %10.0f um2, %.1f %% of the channel's area inside the halos" \
        $placed_channel_area [expr {100 * $placed_channel_area / ($channel_width * max($height - $upper_halo - $lower_halo, 1e-3))}]]
    lappend lines [format "  channel cells placed north of the upper row's middle: %d, %.0f um2" $strayed $strayed_area]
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
