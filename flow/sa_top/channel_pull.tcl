# Channel cells left north of the upper partial-sum row

# The global placer counts a macro pin on the far side of the upper row as
# near, so it leaves some drain, output and signature cells north of the row,
# beside the tiles' sums (2,980 cells in probe fpA), and their nets then cross
# the row twice. Those cells move straight south into the channel, at their
# own x, before legalization. A tie cell whose loads all end up in the
# channel follows them. The self-test's candidate signature and the nine
# registered compares against it read the column signatures and go with
# them, so that only the nine compare flags cross the row to the vote (in
# top-route-13 they sat north of the row: setup -0.245 ns after placement on
# u_selftest/equal_q).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel_pattern {^(g_drain\[\d\]\.u_drain_column|u_out_engine|u_selftest/g_column_misr\[\d+\]\.u_misr|u_selftest/(sig_column_q|\w*signature\w*_q)\[|u_selftest/(candidate|equal)\w*_q(\[|\$))}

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
