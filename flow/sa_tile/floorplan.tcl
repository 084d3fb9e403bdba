# Tile floorplan: pins and placement guides on the 8 x 3 element grid

source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Element grid
# Row 0 is north and column 0 west, as in the array.
set rows 8
set columns 3
set row_pitch [expr {($core_top - $core_bottom) / $rows}]
set column_pitch [expr {($core_right - $core_left) / $columns}]
set row_centres {}
for {set row 0} {$row < $rows} {incr row} {
    lappend row_centres [expr {$core_top - ($row + 0.5) * $row_pitch}]
}
set column_centres {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_centres [expr {$core_left + ($column + 0.5) * $column_pitch}]
}

# Activation pins
# Each row's 16 west pins sit around its centre line, act_in and act_skip_in
# bits interleaved as the column-0 multiplexers take them. The east pins take
# the same heights, so that they meet the next tile's west pins.
set activation_pitch 2.52
for {set row 0} {$row < $rows} {incr row} {
    set centre [lindex $row_centres $row]
    for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {8 * $row + $bit}]
        set direct [expr {$centre + (2 * $bit - 7.5) * $activation_pitch}]
        set skip [expr {$centre + (2 * $bit + 1 - 7.5) * $activation_pitch}]
        ::yasawa::place_edge_pin "act_in\[$index\]" west Metal3 $direct
        ::yasawa::place_edge_pin "act_skip_in\[$index\]" west Metal3 $skip
        ::yasawa::place_edge_pin "act_out\[$index\]" east Metal3 $direct
        ::yasawa::place_edge_pin "act_skip_out\[$index\]" east Metal3 $skip
    }
}

# Column pins
# Each column's north pins are spread over the middle of the column: weights,
# flags, the three controls and the sums. The south outputs of the same bit
# take the same x, so that they meet the north pins of the tile below.
set column_slot_pitch 3.84
for {set column 0} {$column < $columns} {incr column} {
    set slots {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {8 * $column + $bit}]
        lappend slots [list "wgt_in\[$index\]" "wgt_out\[$index\]"]
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        set index [expr {3 * $column + $bit}]
        lappend slots [list "wgt_ctl_in\[$index\]" "wgt_ctl_out\[$index\]"]
    }
    foreach control {col_enable col_bypass drain_shift} {
        lappend slots [list "$control\[$column\]" {}]
    }
    for {set bit 0} {$bit < 24} {incr bit} {
        set index [expr {24 * $column + $bit}]
        lappend slots [list "sum_in\[$index\]" "sum_out\[$index\]"]
    }

    set centre [lindex $column_centres $column]
    set count [llength $slots]
    for {set slot 0} {$slot < $count} {incr slot} {
        lassign [lindex $slots $slot] north south
        set x [expr {$centre + ($slot - ($count - 1) / 2.0) * $column_slot_pitch}]
        ::yasawa::place_edge_pin $north north Metal2 $x
        if {$south ne ""} {
            ::yasawa::place_edge_pin $south south Metal2 $x
        }
    }
}

# Clock, reset and scan pins
# They sit in the gaps between the column groups on the north edge: clock,
# reset and the test controls west of the middle column, the chains east of it.
set gap_pitch 3.84
set boundary [expr {$core_left + $column_pitch}]
set ports {clk rst_n scan_en test_mode}
for {set slot 0} {$slot < [llength $ports]} {incr slot} {
    set x [expr {$boundary + ($slot - ([llength $ports] - 1) / 2.0) * $gap_pitch}]
    ::yasawa::place_edge_pin [lindex $ports $slot] north Metal2 $x
}
set boundary [expr {$core_left + 2 * $column_pitch}]
set ports {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set slot 0} {$slot < [llength $ports]} {incr slot} {
    set x [expr {$boundary + ($slot - ([llength $ports] - 1) / 2.0) * $gap_pitch}]
    ::yasawa::place_edge_pin [lindex $ports $slot] north Metal2 $x
}

# Element guides
# Every element's cells are held to its own cell of the grid, together with
# the bypass multiplexer in front of it (the tile's cells that feed only that
# element, found in two passes). A channel of twice guide_inset between guides
# takes the rest: clock gates, select and port buffers, tree and repair buffers.
set guide_inset 6.0
set regions {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set instances {}
        foreach cell [::yasawa::require get_cells "g_row\[$row\].g_col\[$column\].u_pe/*"] {
            lappend instances [sta::sta_to_db_inst $cell]
        }
        set left [expr {$core_left + $column * $column_pitch + $guide_inset}]
        set right [expr {$core_left + ($column + 1) * $column_pitch - $guide_inset}]
        set top [expr {$core_top - $row * $row_pitch - $guide_inset}]
        set bottom [expr {$core_top - ($row + 1) * $row_pitch + $guide_inset}]
        lappend regions [::yasawa::create_region "pe_r${row}_c${column}" \
            [list $left $bottom $right $top] $instances]
    }
}

foreach pass {1 2} {
    set joining {}
    foreach instance [$block getInsts] {
        if {[$instance getRegion] ne "NULL"} continue
        set targets {}
        foreach iterm [$instance getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {$sink eq $iterm} continue
                lappend targets [[$sink getInst] getRegion]
            }
            if {[llength [[$iterm getNet] getBTerms]]} { lappend targets NULL }
        }
        set targets [lsort -unique $targets]
        if {[llength $targets] == 1 && $targets ne "NULL"} {
            lappend joining $instance $targets
        }
    }
    foreach {instance region} $joining {
        $region addInst $instance
        [lindex [$region getGroups] 0] addInst $instance
    }
    puts "Guides: pass $pass added [expr {[llength $joining] / 2}] feeding cells"
}
