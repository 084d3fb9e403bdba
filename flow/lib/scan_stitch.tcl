# Scan chain stitching on the placed flops, run as POST_DETAIL_PLACE_TCL

namespace eval ::yasawa::scan {}

proc ::yasawa::scan::is_buffer {master_name} {
    return [expr {[string match "sg13g2_buf_*" $master_name] || [string match "sg13g2_dlygate*" $master_name]}]
}

proc ::yasawa::scan::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net left without loads goes, together with the tie cell or buffer that
# drove it, and so on upstream while the buffers are left idle.
proc ::yasawa::scan::release {net} {
    set removed 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { return $removed }
            set driver $iterm
        }
        set upstream NULL
        if {$driver ne ""} {
            set instance [$driver getInst]
            set master_name [[$instance getMaster] getName]
            if {[::yasawa::scan::is_buffer $master_name]} {
                set upstream [[$instance findITerm A] getNet]
            } elseif {![string match "sg13g2_tie*" $master_name]} {
                break
            }
            odb::dbInst_destroy $instance
            incr removed
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
    return $removed
}

# Greedy nearest-neighbour order from a point. An element is
# {name length entry_x entry_y exit_x exit_y}. Backward, the order is built
# from the chain's end, matching exits and moving on from entries.
proc ::yasawa::scan::order {elements x y {direction forward}} {
    lassign [expr {$direction eq "forward" ? {2 3 4 5} : {4 5 2 3}}] near_x near_y far_x far_y
    set ordered {}
    while {[llength $elements]} {
        set best 0
        set best_distance inf
        set index 0
        foreach element $elements {
            set distance [expr {abs([lindex $element $near_x] - $x) + abs([lindex $element $near_y] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set element [lindex $elements $best]
        set elements [lreplace $elements $best $best]
        lappend ordered $element
        set x [lindex $element $far_x]
        set y [lindex $element $far_y]
    }
    if {$direction ne "forward"} {
        return [lreverse $ordered]
    }
    return $ordered
}

# 2-opt within a window of positions, between fixed chain ends. Block chains
# have a direction, so no reversed run may hold one.
proc ::yasawa::scan::improve {elements start_x start_y end_x end_y window} {
    set count [llength $elements]
    set exit_x(0) $start_x
    set exit_y(0) $start_y
    set index 1
    foreach element $elements {
        lassign $element name($index) size($index) entry_x($index) entry_y($index) exit_x($index) exit_y($index)
        set single($index) [expr {$size($index) == 1}]
        incr index
    }
    set entry_x($index) $end_x
    set entry_y($index) $end_y
    set single($index) 0

    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            if {!$single($first)} continue
            set before [expr {$first - 1}]
            set last_limit [expr {min($count, $first + $window)}]
            for {set last [expr {$first + 1}]} {$last <= $last_limit} {incr last} {
                if {!$single($last)} break
                set after [expr {$last + 1}]
                set delta [expr {abs($exit_x($before) - $entry_x($last)) + abs($exit_y($before) - $entry_y($last))
                    + abs($exit_x($first) - $entry_x($after)) + abs($exit_y($first) - $entry_y($after))
                    - abs($exit_x($before) - $entry_x($first)) - abs($exit_y($before) - $entry_y($first))
                    - abs($exit_x($last) - $entry_x($after)) - abs($exit_y($last) - $entry_y($after))}]
                if {$delta >= 0} continue
                for {set low $first; set high $last} {$low < $high} {incr low; incr high -1} {
                    foreach field {name size entry_x entry_y exit_x exit_y} {
                        set swap [set ${field}($low)]
                        set ${field}($low) [set ${field}($high)]
                        set ${field}($high) $swap
                    }
                }
                incr improved
            }
        }
        if {!$improved} break
    }

    set result {}
    for {set index 1} {$index <= $count} {incr index} {
        lappend result [list $name($index) $size($index) $entry_x($index) $entry_y($index) $exit_x($index) $exit_y($index)]
    }
    return $result
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Scan elements
set scan_flops {}
set blocks {}
foreach instance [$block getInsts] {
    if {[odb::dbStringProperty_find $instance scan_clock] eq "NULL"} continue
    if {[[$instance getMaster] isBlock]} {
        lappend blocks $instance
    } else {
        lappend scan_flops $instance
    }
}
if {[llength $scan_flops] == 0} {
    error "no scan flop found; scan_replace.tcl must run at the floorplan"
}

# Placement
# As POST_GLOBAL_PLACE_SKIP_IO_TCL the cells are not placed yet, because ORFS
# skips that step when every pin is placed. The rough placement then runs here.
set legalized [expr {[info exists ::env(POST_DETAIL_PLACE_TCL)]
    && [file normalize $::env(POST_DETAIL_PLACE_TCL)] eq [file normalize [info script]]}]
if {![[lindex $scan_flops 0] isPlaced]} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Chain ends
# After port buffering a scan_in port can feed an input buffer, and a
# scan_out port can be driven by a tie cell through an output buffer. The
# chain starts behind the input buffer and ends on the output buffer's input,
# so both buffers stay in use and the tie cell goes.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port scan_in\[$chain\]"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port scan_in\[$chain\] is not placed"
    }
    lassign [::yasawa::scan::centre [[lindex $pins 0] getBBox]] port_x(scan_in,$chain) port_y(scan_in,$chain)
    set net [$bterm getNet]
    set head_x($chain) $port_x(scan_in,$chain)
    set head_y($chain) $port_y(scan_in,$chain)
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        set instance [$load getInst]
        if {![$load isInputSignal] || ![::yasawa::scan::is_buffer [[$instance getMaster] getName]]} break
        set net [[$instance findITerm X] getNet]
        if {$net eq "NULL"} {
            error "the buffer [$instance getName] behind scan_in\[$chain\] drives no net"
        }
        lassign [::yasawa::scan::centre [$instance getBBox]] head_x($chain) head_y($chain)
    }
    set head($chain) $net

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port scan_out\[$chain\]"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port scan_out\[$chain\] is not placed"
    }
    lassign [::yasawa::scan::centre [[lindex $pins 0] getBBox]] port_x(scan_out,$chain) port_y(scan_out,$chain)
    set tail($chain) $bterm
    set tail_is_port($chain) 1
    set tail_x($chain) $port_x(scan_out,$chain)
    set tail_y($chain) $port_y(scan_out,$chain)
    set net [$bterm getNet]
    while 1 {
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} {
            error "scan_out\[$chain\] net [$net getName] has [llength $drivers] drivers"
        }
        set instance [[lindex $drivers 0] getInst]
        set master_name [[$instance getMaster] getName]
        if {[string match "sg13g2_tie*" $master_name]} break
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {![::yasawa::scan::is_buffer $master_name] || $loads != 1} {
            error "scan_out\[$chain\] is driven by [$instance getName] ($master_name), not by a tie cell through buffers"
        }
        set tail($chain) [$instance findITerm A]
        set tail_is_port($chain) 0
        lassign [::yasawa::scan::centre [$instance getBBox]] tail_x($chain) tail_y($chain)
        set net [$tail($chain) getNet]
    }
}

# Stripe axis
# The chains are cut into stripes across the edge that holds the scan ports,
# so that every chain starts and ends near that edge.
set die [$block getDieArea]
set edge_x [expr {min($port_x(scan_in,0) - [$die xMin], [$die xMax] - $port_x(scan_in,0))}]
set edge_y [expr {min($port_y(scan_in,0) - [$die yMin], [$die yMax] - $port_y(scan_in,0))}]
set axis [expr {$edge_y <= $edge_x ? 2 : 3}]

# Elements
# A flop is one element. Each chain of a hardened block is another, entered at
# its scan_in pin and left at its scan_out pin, with the length that the
# block's own run reported.
set domains [dict create]
foreach instance $scan_flops {
    set clock [[odb::dbStringProperty_find $instance scan_clock] getValue]
    lassign [::yasawa::scan::centre [$instance getBBox]] x y
    dict lappend domains $clock [list [$instance getName] 1 $x $y $x $y]
}

set block_lengths [dict create]
if {[info exists ::env(SCAN_BLOCK_REPORTS)]} {
    foreach {master_name report} $::env(SCAN_BLOCK_REPORTS) {
        if {![file readable $report]} {
            error "no scan report $report for $master_name"
        }
        set channel [open $report]
        set lengths {}
        foreach line [split [read $channel] "\n"] {
            if {[string match "#*" $line] || [llength $line] < 3} continue
            lappend lengths [lindex $line 2]
        }
        close $channel
        dict set block_lengths $master_name $lengths
    }
}
foreach instance $blocks {
    set master_name [[$instance getMaster] getName]
    if {![dict exists $block_lengths $master_name]} {
        error "SCAN_BLOCK_REPORTS gives no chain lengths for $master_name ([$instance getName])"
    }
    set lengths [dict get $block_lengths $master_name]
    set pins 0
    while {[$instance findITerm "scan_in\[$pins\]"] ne "NULL"} { incr pins }
    if {$pins != [llength $lengths]} {
        error "$master_name has $pins scan inputs, its report [llength $lengths] chains"
    }
    set clock [[odb::dbStringProperty_find $instance scan_clock] getValue]
    for {set chain 0} {$chain < $pins} {incr chain} {
        set entry [::yasawa::scan::centre [[$instance findITerm "scan_in\[$chain\]"] getBBox]]
        set exit [::yasawa::scan::centre [[$instance findITerm "scan_out\[$chain\]"] getBBox]]
        dict lappend domains $clock [concat [list "[$instance getName] $chain" [lindex $lengths $chain]] $entry $exit]
    }
}

# Chains per clock
# Each domain gets chains in proportion to its flops, at least one, with the
# remainders going to the largest fractions.
set total 0
dict for {clock elements} $domains {
    set length($clock) 0
    foreach element $elements { incr length($clock) [lindex $element 1] }
    incr total $length($clock)
}
if {[dict size $domains] > $chain_count} {
    error "[dict size $domains] clock domains need more than $chain_count chains"
}
set given 0
set fractions {}
dict for {clock elements} $domains {
    set share [expr {double($chain_count) * $length($clock) / $total}]
    set chains($clock) [expr {max(1, int($share))}]
    incr given $chains($clock)
    lappend fractions [list $clock [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $fractions] {
    if {$given >= $chain_count} break
    incr chains([lindex $entry 0])
    incr given
}
if {$given != $chain_count} {
    error "cannot share $chain_count chains among the clocks"
}

# Stripes
# Elements are sorted across the port edge and cut into stripes of equal
# length. A block chain cannot be split, so it goes to the stripe that holds
# its middle, or to a neighbour where that stripe would overfill. The flops
# then make up every stripe's length in sorted order.
set stripes {}
dict for {clock elements} $domains {
    set count $chains($clock)
    set size [expr {double($length($clock)) / $count}]
    set position 0
    set flops {}
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set target($stripe) [expr {round(($stripe + 1) * $size) - round($stripe * $size)}]
        set segments($stripe) {}
    }
    foreach element [lsort -integer -index $axis $elements] {
        set element_length [lindex $element 1]
        if {$element_length == 1} {
            lappend flops $element
        } else {
            set stripe [expr {min($count - 1, int(($position + $element_length / 2.0) / $size))}]
            lappend segments($stripe) $element
        }
        incr position $element_length
    }

    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set used($stripe) 0
        foreach element $segments($stripe) { incr used($stripe) [lindex $element 1] }
    }
    for {set stripe 0} {$stripe < $count - 1} {incr stripe} {
        set next [expr {$stripe + 1}]
        while {$used($stripe) > $target($stripe)} {
            set element [lindex $segments($stripe) end]
            set segments($stripe) [lrange $segments($stripe) 0 end-1]
            set segments($next) [linsert $segments($next) 0 $element]
            incr used($stripe) -[lindex $element 1]
            incr used($next) [lindex $element 1]
        }
    }
    for {set stripe [expr {$count - 1}]} {$stripe > 0} {incr stripe -1} {
        set previous [expr {$stripe - 1}]
        while {$used($stripe) > $target($stripe)} {
            set element [lindex $segments($stripe) 0]
            set segments($stripe) [lrange $segments($stripe) 1 end]
            lappend segments($previous) $element
            incr used($stripe) -[lindex $element 1]
            incr used($previous) [lindex $element 1]
        }
    }

    set taken 0
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        if {$used($stripe) > $target($stripe)} {
            error "$clock: block chains of $used($stripe) flops exceed a chain of $target($stripe)"
        }
        set needed [expr {$target($stripe) - $used($stripe)}]
        set members [concat $segments($stripe) [lrange $flops $taken [expr {$taken + $needed - 1}]]]
        incr taken $needed
        if {[llength $members] == 0} {
            error "$clock has fewer elements than chains"
        }
        set centre 0.0
        foreach element $members { set centre [expr {$centre + [lindex $element $axis]}] }
        lappend stripes [list $clock $target($stripe) [expr {$centre / [llength $members]}] $members]
    }
    array unset target
    array unset segments
    array unset used
}

# Stripes take the ports in order along the edge
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend port_order [list $chain [expr {$axis == 2 ? $port_x(scan_in,$chain) : $port_y(scan_in,$chain)}]]
}
set port_order [lsort -integer -index 1 $port_order]
set stripes [lsort -real -index 2 $stripes]

# Stitching
# A 2-opt window of 200 positions takes a few seconds per thousand flops
set window 200
set report_lines {}
set wire 0
set wire_unimproved 0
set old_nets {}
foreach stripe $stripes port $port_order {
    lassign $stripe clock chain_length centre members
    set chain [lindex $port 0]

    # One half of the stripe runs away from the edge, the other comes back, so
    # that the chain ends near its scan_out port.
    set members [lsort -integer -index $axis $members]
    set half [expr {[llength $members] / 2}]
    set ordered [concat \
        [::yasawa::scan::order [lrange $members 0 [expr {$half - 1}]] $head_x($chain) $head_y($chain)] \
        [::yasawa::scan::order [lrange $members $half end] $tail_x($chain) $tail_y($chain) backward]]
    set x $head_x($chain)
    set y $head_y($chain)
    foreach element $ordered {
        set wire_unimproved [expr {$wire_unimproved + abs([lindex $element 2] - $x) + abs([lindex $element 3] - $y)}]
        lassign [lrange $element 4 5] x y
    }
    set wire_unimproved [expr {$wire_unimproved + abs($tail_x($chain) - $x) + abs($tail_y($chain) - $y)}]
    set ordered [::yasawa::scan::improve $ordered $head_x($chain) $head_y($chain) $tail_x($chain) $tail_y($chain) $window]

    # Where the chain drives the port itself, a flop that already drives an
    # output port cannot end it, since its net would then carry two ports.
    # The nearest other element takes its place.
    if {$tail_is_port($chain)} {
        for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
            set name [lindex $ordered $index 0]
            if {[llength $name] == 2} break
            if {[llength [[[[$block findInst $name] findITerm Q] getNet] getBTerms]] == 0} break
        }
        if {$index < 0} {
            error "every flop of chain $chain drives a port"
        }
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }

    set previous $head($chain)
    set x $head_x($chain)
    set y $head_y($chain)
    foreach element $ordered {
        lassign $element name size entry_x entry_y exit_x exit_y
        set wire [expr {$wire + abs($entry_x - $x) + abs($entry_y - $y)}]
        set x $exit_x
        set y $exit_y
        if {[llength $name] == 1} {
            set instance [$block findInst $name]
            set input [$instance findITerm SCD]
            set output [$instance findITerm Q]
        } else {
            lassign $name instance_name index
            set instance [$block findInst $instance_name]
            set input [$instance findITerm "scan_in\[$index\]"]
            set output [$instance findITerm "scan_out\[$index\]"]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_${instance_name}_$index"]
            }
        }
        if {[$input getNet] ne "NULL"} {
            lappend old_nets [[$input getNet] getName]
            $input disconnect
        }
        $input connect $previous
        set previous [$output getNet]
    }
    set wire [expr {$wire + abs($tail_x($chain) - $x) + abs($tail_y($chain) - $y)}]

    # The last element drives the output buffer or the port in place of the
    # RTL's tie cell
    lappend old_nets [[$tail($chain) getNet] getName]
    $tail($chain) disconnect
    $tail($chain) connect $previous
    set tail_net($chain) $previous

    set first [lindex $ordered 0 0]
    set last [lindex $ordered end 0]
    if {[llength $first] == 2} { set first "[lindex $first 0]/scan_in\[[lindex $first 1]\]" }
    if {[llength $last] == 2} { set last "[lindex $last 0]/scan_out\[[lindex $last 1]\]" }
    lappend report_lines [list $chain $clock $chain_length $first $last]
}

# Idle tie cells and buffers
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [::yasawa::scan::release $net]
    }
}

# Trace every chain from its head
set visited 0
foreach line [lsort -integer -index 0 $report_lines] {
    lassign $line chain clock expected
    set net $head($chain)
    set traced 0
    for {set step 0} {$step <= [llength $scan_flops] + 4 * [llength $blocks]} {incr step} {
        if {$net eq $tail_net($chain)} break
        set loads [lmap iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "SCD" && ![string match "scan_in*" $pin]} continue
            set iterm
        }]
        if {[llength $loads] != 1} {
            error "chain $chain: [$net getName] feeds [llength $loads] scan inputs"
        }
        set instance [[lindex $loads 0] getInst]
        set pin [[[lindex $loads 0] getMTerm] getName]
        if {[[odb::dbStringProperty_find $instance scan_clock] getValue] ne $clock} {
            error "chain $chain ($clock) reaches [$instance getName] on another clock"
        }
        if {$pin eq "SCD"} {
            incr traced
            incr visited
            set net [[$instance findITerm Q] getNet]
        } else {
            set index [string range $pin 8 end-1]
            incr traced [lindex [dict get $block_lengths [[$instance getMaster] getName]] $index]
            set net [[$instance findITerm "scan_out\[$index\]"] getNet]
        }
    }
    if {$net ne $tail_net($chain) || $traced != $expected} {
        error "chain $chain traces $traced flops, $expected were stitched"
    }
}
if {$visited != [llength $scan_flops]} {
    error "the chains reach $visited of [llength $scan_flops] scan flops"
}

# Legalization
# Removing cells leaves the rows legal, but the placement is checked again.
# detailed_placement resets every cell to its row's orientation, so the
# mirroring that ORFS chose is redone after it.
if {$removed && $legalized} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}

# Report
set lengths [lmap line $report_lines {lindex $line 2}]
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel "# chain clock length first last"
foreach line [lsort -integer -index 0 $report_lines] {
    puts $channel [join $line " "]
}
close $channel
puts [format "Scan: %d chains of %d to %d flops, %.0f um of chain wire (%.0f um before 2-opt), %d idle cells removed" \
    [llength $report_lines] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {double($wire) / $units}] [expr {double($wire_unimproved) / $units}] $removed]
