# Channel cells left north of the upper partial-sum row

# The global placer counts a macro pin on the far side of the upper row as
# near, so it leaves some drain, output and signature cells north of the row,
# beside the tiles' sums (2,980 cells in probe fpA), and their nets then cross
# the row twice. Those cells move straight south into the channel, at their
# own x, before legalization. A tie cell whose loads all end up in the
# channel follows them. The self-test's vote registers are placed by the
# last section below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel_pattern {^(g_drain\[\d\]\.u_drain_column|u_out_engine|u_selftest/g_column_misr\[\d+\]\.u_misr|u_selftest/(sig_column_q|\w*signature\w*_q)\[)}

set upper_bottom {}
set lower_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        if {$lower_top eq "" || [$box yMax] > $lower_top} { set lower_top [$box yMax] }
    } else {
        if {$upper_bottom eq "" || [$box yMin] < $upper_bottom} { set upper_bottom [$box yMin] }
    }
}
if {$upper_bottom eq "" || $lower_top eq ""} {
    error "channel pull: no partial-sum rows facing each other"
}
set margin [expr {round(8.0 * $units)}]
set bottom [expr {$lower_top + $margin}]
set height [expr {$upper_bottom - $margin - $bottom}]

# The flow sources this file inside a procedure, so the procedure below
# reads the channel's extent from globals
set ::channel_extent [list $bottom $height]
proc in_channel {inst} {
    lassign $::channel_extent bottom height
    set y [lindex [$inst getLocation] 1]
    return [expr {$y >= $bottom && $y <= $bottom + $height}]
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {$y < $upper_bottom} continue
    if {![regexp $channel_pattern [string map {\\ {}} [$inst getName]]]} continue
    set y [expr {$bottom + ($y - $upper_bottom) % $height}]
    $inst setLocation $x $y
    incr moved
}

# Loose gates of the self-test with most of their neighbours now south of
# the row, the signature multiplexer among them, follow in a few passes, one
# level of logic each. In top-route-9 the multiplexer stayed north, and the
# 216 signature bits crossed the row's east end.
set loose 0
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_selftest/[^/]+$} $name]} continue
        lassign [$inst getLocation] x y
        if {$y < $upper_bottom} continue
        set neighbours 0
        set south 0
        set port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                incr neighbours
                if {[lindex [$other_inst getLocation] 1] < $upper_bottom} { incr south }
            }
            if {[llength [$net getBTerms]]} { set port 1 }
        }
        if {$port || 2 * $south <= $neighbours} continue
        $inst setLocation $x [expr {$bottom + ($y - $upper_bottom) % $height}]
        incr loose
    }
}

set ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [in_channel $inst]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend loads [$load getInst] }
        }
    }
    if {![llength $loads]} continue
    set inside 1
    foreach load $loads {
        if {![in_channel $load]} { set inside 0 }
    }
    if {$inside} {
        $inst setLocation {*}[[lindex $loads 0] getLocation]
        incr ties
    }
}
puts "channel pull: $moved cells, $loose loose self-test gates and $ties tie cells moved into the partial-sum channel"

# The vote's compares
# The scan compares one candidate signature with all nine column signatures
# in each cycle: candidate_q takes signature[scan_q], and equal_q[c] compares
# it with column c's signature one cycle later. The columns' MISRs lie along
# 2.4 mm of the channel. Pulled at their own x, the compares stayed by the
# vote at the west end, up to 1.2 mm from their columns (top-route-14: 350
# router markers, -2.34 ns); placed at their columns with the candidate left
# in the west, each compare's gates spread between the two and drove
# 0.1 pF wires with single-strength cells (top-route-15: -1.40 ns on
# equal_q[7]). Here each column's compare register goes with its whole
# fanout-free fan-in cone (the XNORs and the AND tree) to the centre of that
# column's signature registers, and the candidate register with its
# multiplexer to the middle of the columns' span, so that no path of either
# cycle runs more than half the span.
proc vote_gate_free {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && [$inst isPlaced]
        && ![string match sg13g2_tie* [$master getName]]}]
}

# Fanout-free fan-in cone of a set of registers' D pins: a gate joins when
# every load of its outputs is already in the cone
# A gate whose every output load is already a member
proc vote_outputs_free {driver members} {
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return 0 }
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && ![dict exists $members [$load getInst]]} { return 0 }
        }
    }
    return 1
}

proc vote_cone {roots} {
    set members [dict create]
    foreach root $roots { dict set members $root 1 }
    set pending {}
    foreach root $roots {
        set net [[$root findITerm D] getNet]
        if {$net eq "NULL"} { error "channel pull: [$root getName] has no D net" }
        lappend pending $net
    }
    set cone {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [dict exists $members $driver] || ![vote_gate_free $driver]} continue
        if {![vote_outputs_free $driver $members]} continue
        dict set members $driver 1
        lappend cone $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    # A gate seen before all its loads had joined gets a second look
    set grown 1
    while {$grown} {
        set grown 0
        foreach net_inst [dict keys $members] {
            foreach iterm [$net_inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {![$other isOutputSignal]} continue
                    set driver [$other getInst]
                    if {[dict exists $members $driver] || ![vote_gate_free $driver]} continue
                    if {[vote_outputs_free $driver $members]} {
                        dict set members $driver 1
                        lappend cone $driver
                        set grown 1
                    }
                }
            }
        }
    }
    return $cone
}

# A group of cells laid out on a grid around one point, so that the
# legalizer moves each only a few microns. The multiplexers' grid pitch is
# wider than their cells: packed at 4 um, the candidate's 371 cells left 72
# horizontal overflow around them at global route (top-route-16).
proc vote_width {count units} {
    return [expr {round(ceil(sqrt($count) * 1.6) * $::vote_pitch * $units)}]
}
proc vote_place {insts x y units} {
    set columns [expr {max(1, int(ceil(sqrt([llength $insts]) * 1.6)))}]
    set rows [expr {int(ceil(double([llength $insts]) / $columns))}]
    set pitch [expr {round($::vote_pitch * $units)}]
    set index 0
    foreach inst $insts {
        set dx [expr {($index % $columns - ($columns - 1) / 2.0) * $pitch}]
        set dy [expr {($index / $columns - ($rows - 1) / 2.0) * $pitch}]
        $inst setLocation [expr {round($x + $dx)}] [expr {round($y + $dy)}]
        incr index
    }
}

set signature_points [dict create]
set candidates {}
set compare_registers [dict create]
foreach inst [$block getInsts] {
    # Only the registers themselves: their reset tie cells carry their names
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_selftest/g_column_misr\[(\d+)\]\.u_misr/signature\[} $name -> column]} {
        dict lappend signature_points $column [$inst getLocation]
    } elseif {[regexp {^u_selftest/candidate_q\[} $name]} {
        lappend candidates $inst
    } elseif {[regexp {^u_selftest/equal_q\[(\d+)\]} $name -> column]} {
        dict lappend compare_registers $column $inst
    }
}
if {[dict size $signature_points] != 9 || [dict size $compare_registers] != 9 || [llength $candidates] < 24} {
    error "channel pull: expected 9 columns of signatures and compares and 24 candidate registers,\
        found [dict size $signature_points], [dict size $compare_registers] and [llength $candidates]"
}
set column_x {}
set compare_cells 0
set ::vote_pitch 4.0
foreach column [lsort -integer [dict keys $compare_registers]] {
    if {![dict exists $signature_points $column]} {
        error "channel pull: no signature registers of column $column"
    }
    set sum_x 0
    set sum_y 0
    set points [dict get $signature_points $column]
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    lappend column_x $x
    set registers [dict get $compare_registers $column]
    set cone [vote_cone $registers]
    vote_place [concat $registers $cone] $x $y $units
    incr compare_cells [expr {[llength $registers] + [llength $cone]}]
}
set column_x [lsort -integer $column_x]
set middle_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set middle_y [expr {$bottom + $height / 2}]

# Candidate between TopMetal1 pairs
# Each TopMetal1 stripe reaches the Metal1 rails through a via stack at
# every second row, which costs the global router about two of the 22
# horizontal tracks in each cell of its column. The candidate's busiest cut
# lies some 20 um west of its centre, where the signature read's nets join,
# and centred on the middle it met the pair at x = 2,018 um: 27 overflow in
# that column (release run 3). The candidate goes 20 um east of the middle
# of the span between pairs that holds the middle, so that this cut falls
# halfway between two pairs. The signature read keeps its place west of the
# middle.
set stripes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box yMin] > $bottom || [$box yMax] < $bottom + $height} continue
            lappend stripes [list [$box xMin] [$box xMax]]
        }
    }
}
set span_west {}
set span_east {}
foreach stripe $stripes {
    lassign $stripe west east
    if {$east <= $middle_x && ($span_west eq "" || $east > $span_west)} { set span_west $east }
    if {$west > $middle_x && ($span_east eq "" || $west < $span_east)} { set span_east $west }
}
if {$span_west eq "" || $span_east eq ""} {
    error "channel pull: no TopMetal1 stripes on both sides of x = [expr {double($middle_x) / $units}] um"
}
set candidate_x [expr {($span_west + $span_east) / 2 + round(20.0 * $units)}]

set ::vote_pitch 6.0
set candidate_cells [concat $candidates [vote_cone $candidates]]
vote_place $candidate_cells $candidate_x $middle_y $units

# The signature read
# The register block reads one column's signature through a second 9:1
# multiplexer, registered as selected_signature_q (named st_signature after
# the port it drives in the netlist). The placer put the registers and the
# multiplexer north of the row, beside the register block: in top-route-16 291 gates
# read the 216 signature bits across the west gap, which then carried 514
# nets on 339 usable tracks (band census after the tree). The multiplexer
# and its registers go beside the candidate's, on the same signature nets,
# so that only the 24 register outputs and the 4-bit column select cross.
set readouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^u_selftest/st_signature\[} [string map {\\ {}} [$inst getName]]]} {
        lappend readouts $inst
    }
}
if {[llength $readouts] < 24} {
    error "channel pull: expected 24 selected_signature_q registers, found [llength $readouts]"
}
set readout_cells [concat $readouts [vote_cone $readouts]]
set readout_x [expr {$middle_x - ([vote_width [llength $candidate_cells] $units] \
    + [vote_width [llength $readout_cells] $units]) / 2 - round(10.0 * $units)}]
vote_place $readout_cells $readout_x $middle_y $units

# Gates shared by the clusters
# A gate that feeds more than one cluster, such as the inverted signature
# bits that both multiplexers read, is in no single cluster's cone and stayed
# north of the row (top-route-17: 84 self-test gates north of the row read
# the channel). Every gate whose loads all lie in the clusters, or in gates
# placed by this step, goes to the centre of its loads, the gates nearest
# the registers first.
set placed [dict create]
set shared {}
foreach inst [concat $candidate_cells $readout_cells] { dict set placed $inst 1 }
set all_registers [concat $candidates $readouts]
dict for {column registers} $compare_registers {
    lappend all_registers {*}$registers
}
foreach inst [concat $all_registers [vote_cone $all_registers]] {
    if {![dict exists $placed $inst]} { lappend shared $inst }
}
dict for {column registers} $compare_registers {
    foreach inst [concat $registers [vote_cone $registers]] { dict set placed $inst 1 }
}
set shared_cells 0
for {set pass 0} {$pass < 8} {incr pass} {
    set progress 0
    foreach inst $shared {
        if {[dict exists $placed $inst]} continue
        set sum_x 0
        set sum_y 0
        set loads 0
        set ready 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                if {![dict exists $placed [$load getInst]]} { set ready 0 }
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        if {!$ready || $loads == 0} continue
        $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
        dict set placed $inst 1
        incr shared_cells
        set progress 1
    }
    if {!$progress} break
}
puts [format "channel pull: vote compares %d cells at their columns, candidate %d cells at x = %.1f um,\
    signature read %d cells at x = %.1f um, %d shared gates at their loads" $compare_cells \
    [llength $candidate_cells] [expr {double($candidate_x) / $units}] [llength $readout_cells] \
    [expr {double($readout_x) / $units}] $shared_cells]
