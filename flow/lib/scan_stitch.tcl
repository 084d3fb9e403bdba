# Scan chain stitching on the placed flops, run as POST_DETAIL_PLACE_TCL

namespace eval ::yasawa::scan {}

proc ::yasawa::scan::is_buffer {master_name} {
    return [expr {[string match "sg13g2_buf_*" $master_name] || [string match "sg13g2_dlygate*" $master_name]}]
}

proc ::yasawa::scan::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs and scan_out ports that a net reaches through buffers, each as
# {kind object}: flop (an SCD pin), block (a block's scan_in pin) or port
proc ::yasawa::scan::targets {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {[[$instance getMaster] isBlock] && [string match "scan_in*" $pin]} {
                lappend found [list block $iterm]
            } elseif {[::yasawa::scan::is_buffer [[$instance getMaster] getName]]} {
                set output [$instance findITerm X]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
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

# Greedy nearest-neighbour order of flops {name x y} from a point
proc ::yasawa::scan::order {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ordered $flop
        lassign $flop name x y
    }
    return $ordered
}

# 2-opt within a window of positions, between fixed chain ends
proc ::yasawa::scan::improve {flops start_x start_y end_x end_y window} {
    set count [llength $flops]
    set x(0) $start_x
    set y(0) $start_y
    set index 1
    foreach flop $flops {
        lassign $flop name($index) x($index) y($index)
        incr index
    }
    set x($index) $end_x
    set y($index) $end_y

    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            set before [expr {$first - 1}]
            set last_limit [expr {min($count, $first + $window)}]
            for {set last [expr {$first + 1}]} {$last <= $last_limit} {incr last} {
                set after [expr {$last + 1}]
                set delta [expr {abs($x($before) - $x($last)) + abs($y($before) - $y($last))
                    + abs($x($first) - $x($after)) + abs($y($first) - $y($after))
                    - abs($x($before) - $x($first)) - abs($y($before) - $y($first))
                    - abs($x($last) - $x($after)) - abs($y($last) - $y($after))}]
                if {$delta >= 0} continue
                for {set low $first; set high $last} {$low < $high} {incr low; incr high -1} {
                    foreach field {name x y} {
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
        lappend result [list $name($index) $x($index) $y($index)]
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

# Block chain lengths, from each block's own report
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
set block_chains 0
foreach instance $blocks {
    set master_name [[$instance getMaster] getName]
    if {![dict exists $block_lengths $master_name]} {
        error "SCAN_BLOCK_REPORTS gives no chain lengths for $master_name ([$instance getName])"
    }
    set pins 0
    while {[$instance findITerm "scan_in\[$pins\]"] ne "NULL"} { incr pins }
    if {$pins != [llength [dict get $block_lengths $master_name]]} {
        error "$master_name has $pins scan inputs, its report [llength [dict get $block_lengths $master_name]] chains"
    }
    incr block_chains $pins
}

# Chains through blocks
# The RTL wires the blocks' chains: scan_in[k] passes one or more block
# segments and then reaches scan_out[k], through buffers only. The stitch
# leaves that wiring as it is and puts the chain's own flops between the last
# segment and the port. A chain that reaches no block is free and gets flops
# from scan_in[k] to scan_out[k].
set wired [dict create]
set block_wire 0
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

    set segments($chain) {}
    set fixed($chain) 0
    set clock_of($chain) ""
    set net [$bterm getNet]
    set x $port_x(scan_in,$chain)
    set y $port_y(scan_in,$chain)
    while 1 {
        set found [::yasawa::scan::targets $net]
        if {[llength $found] == 0 && [llength $segments($chain)] == 0} break
        if {[llength $found] != 1} {
            error "chain $chain: [$net getName] reaches [llength $found] scan inputs or ports, the RTL must wire one"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "chain $chain: the RTL wires its blocks to [$object getName]"
            }
            break
        }
        if {$kind ne "block"} {
            error "chain $chain: [$net getName] reaches a flop's SCD before the stitch"
        }
        set instance [$object getInst]
        set pin [[$object getMTerm] getName]
        set index [string range $pin 8 end-1]
        set key "[$instance getName] $index"
        lassign [::yasawa::scan::centre [$object getBBox]] entry_x entry_y
        set block_wire [expr {$block_wire + abs($entry_x - $x) + abs($entry_y - $y)}]
        if {[dict exists $wired $key]} {
            error "chain $chain: [$instance getName]/$pin is on chain [dict get $wired $key] already"
        }
        dict set wired $key $chain
        set clock [[odb::dbStringProperty_find $instance scan_clock] getValue]
        if {$clock_of($chain) ne "" && $clock ne $clock_of($chain)} {
            error "chain $chain: [$instance getName] is on $clock, the chain's earlier segments on $clock_of($chain)"
        }
        set clock_of($chain) $clock
        lappend segments($chain) $key
        incr fixed($chain) [lindex [dict get $block_lengths [[$instance getMaster] getName]] $index]
        set output [$instance findITerm "scan_out\[$index\]"]
        if {[$output getNet] eq "NULL"} {
            error "chain $chain: [$instance getName]/scan_out\[$index\] has no net"
        }
        set net [$output getNet]
        lassign [::yasawa::scan::centre [$output getBBox]] x y
    }
}
if {[dict size $wired] != $block_chains} {
    error "the RTL wires [dict size $wired] of $block_chains block chains to scan ports"
}

# Chain ends
# The flops start at the last segment's scan_out pin, or at scan_in[k] and
# behind its input buffer after port buffering. They end on the buffer that
# drives scan_out[k], or on the port itself. The buffers and the tie cell
# upstream of that buffer fall idle and are removed.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[llength $segments($chain)]} {
        lassign [lindex $segments($chain) end] instance_name index
        set output [[$block findInst $instance_name] findITerm "scan_out\[$index\]"]
        set head($chain) [$output getNet]
        lassign [::yasawa::scan::centre [$output getBBox]] head_x($chain) head_y($chain)
    } else {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port scan_out\[$chain\]"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port scan_out\[$chain\] is not placed"
    }
    lassign [::yasawa::scan::centre [[lindex $pins 0] getBBox]] tail_x($chain) tail_y($chain)
    set tail($chain) $bterm
    set tail_is_port($chain) 1
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $drivers] != 1} {
        error "scan_out\[$chain\] net [$net getName] has [llength $drivers] drivers"
    }
    set instance [[lindex $drivers 0] getInst]
    set master_name [[$instance getMaster] getName]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {[::yasawa::scan::is_buffer $master_name] && $loads == 1} {
        set tail($chain) [$instance findITerm A]
        set tail_is_port($chain) 0
        lassign [::yasawa::scan::centre [$instance getBBox]] tail_x($chain) tail_y($chain)
    } elseif {![string match "sg13g2_tie*" $master_name] && !([[$instance getMaster] isBlock] && [llength $segments($chain)])} {
        error "scan_out\[$chain\] is driven by [$instance getName] ($master_name), not by a tie cell or its chain's block through buffers"
    }
}

# Stripe axis
# The chains are cut into stripes across the edge that holds the scan ports,
# so that every chain starts and ends near that edge.
set die [$block getDieArea]
set edge_x [expr {min($port_x(scan_in,0) - [$die xMin], [$die xMax] - $port_x(scan_in,0))}]
set edge_y [expr {min($port_y(scan_in,0) - [$die yMin], [$die yMax] - $port_y(scan_in,0))}]
set axis [expr {$edge_y <= $edge_x ? 1 : 2}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_position($chain) [expr {$axis == 1 ? $port_x(scan_in,$chain) : $port_y(scan_in,$chain)}]
}

# Flops per clock
set domains [dict create]
foreach instance $scan_flops {
    set clock [[odb::dbStringProperty_find $instance scan_clock] getValue]
    lassign [::yasawa::scan::centre [$instance getBBox]] x y
    dict lappend domains $clock [list [$instance getName] $x $y]
}
foreach instance $blocks {
    set clock [[odb::dbStringProperty_find $instance scan_clock] getValue]
    if {![dict exists $domains $clock]} { dict set domains $clock {} }
}

# Chains per clock
# A chain through blocks belongs to their clock. Each clock without one gets
# a free chain, and every other free chain goes to the clock whose chains are
# then longest. Free chains are handed out in port order, to the clocks in
# the order of their flops' mean position along the edge.
set free {}
dict for {clock flops} $domains {
    set chains_of($clock) {}
    set length($clock) [llength $flops]
    set position 0.0
    foreach flop $flops { set position [expr {$position + [lindex $flop $axis]}] }
    set mean($clock) [expr {[llength $flops] ? $position / [llength $flops] : 0.0}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[llength $segments($chain)]} {
        lappend chains_of($clock_of($chain)) $chain
        incr length($clock_of($chain)) $fixed($chain)
    } else {
        lappend free $chain
    }
}
set wanted [dict create]
dict for {clock flops} $domains {
    dict set wanted $clock [expr {[llength $chains_of($clock)] == 0}]
}
set spare [expr {[llength $free] - [tcl::mathop::+ 0 {*}[dict values $wanted]]}]
if {$spare < 0} {
    error "[llength $free] free chains for [expr {[llength $free] - $spare}] clocks without a block chain"
}
for {} {$spare > 0} {incr spare -1} {
    set best ""
    dict for {clock count} $wanted {
        set per_chain [expr {double($length($clock)) / ([llength $chains_of($clock)] + $count)}]
        if {$best eq "" || $per_chain > $best_length} {
            set best $clock
            set best_length $per_chain
        }
    }
    dict incr wanted $best
}
set free [lmap entry [lsort -real -index 1 [lmap chain $free { list $chain $port_position($chain) }]] { lindex $entry 0 }]
set clocks [lmap entry [lsort -real -index 1 [lmap clock [dict keys $domains] { list $clock $mean($clock) }]] { lindex $entry 0 }]
foreach clock $clocks {
    set count [dict get $wanted $clock]
    foreach chain [lrange $free 0 [expr {$count - 1}]] {
        lappend chains_of($clock) $chain
        set clock_of($chain) $clock
    }
    set free [lrange $free $count end]
}

# Stripes
# Each clock's chains are made equally long, and the flops, sorted across the
# port edge, are cut into one stripe for each chain, in the chains' port
# order. A chain gets as many flops as its blocks leave short of that length.
dict for {clock flops} $domains {
    set count [llength $chains_of($clock)]
    set chains [lmap entry [lsort -real -index 1 [lmap chain $chains_of($clock) { list $chain $port_position($chain) }]] { lindex $entry 0 }]
    set flops [lsort -integer -index $axis $flops]
    set taken 0
    set stripe 0
    foreach chain $chains {
        set target [expr {$length($clock) / $count + ($stripe < $length($clock) % $count)}]
        set needed [expr {$target - $fixed($chain)}]
        if {$needed < 0} {
            error "chain $chain ($clock): its blocks hold $fixed($chain) flops, more than a balanced chain of $target"
        }
        if {$needed == 0 && [llength $segments($chain)] == 0} {
            error "$clock has fewer flops than free chains"
        }
        set members($chain) [lrange $flops $taken [expr {$taken + $needed - 1}]]
        set target_of($chain) $target
        incr taken $needed
        incr stripe
    }
}

# Stitching
# A 2-opt window of 200 positions takes a few seconds per thousand flops
set window 200
set report_lines {}
set wire 0
set wire_unimproved 0
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock $clock_of($chain)
    set first ""
    if {[llength $segments($chain)]} {
        lassign [lindex $segments($chain) 0] instance_name index
        set first "$instance_name/scan_in\[$index\]"
        lassign [lindex $segments($chain) end] instance_name index
        set last "$instance_name/scan_out\[$index\]"
    }
    if {[llength $members($chain)] == 0} {
        set distance [expr {abs($tail_x($chain) - $head_x($chain)) + abs($tail_y($chain) - $head_y($chain))}]
        set wire [expr {$wire + $distance}]
        set wire_unimproved [expr {$wire_unimproved + $distance}]
        lappend report_lines [list $chain $clock $target_of($chain) $first $last]
        continue
    }

    # One half of the stripe runs away from the edge, the other comes back, so
    # that the chain ends near its scan_out port.
    set flops [lsort -integer -index $axis $members($chain)]
    set half [expr {[llength $flops] / 2}]
    set ordered [concat \
        [::yasawa::scan::order [lrange $flops 0 [expr {$half - 1}]] $head_x($chain) $head_y($chain)] \
        [lreverse [::yasawa::scan::order [lrange $flops $half end] $tail_x($chain) $tail_y($chain)]]]
    set x $head_x($chain)
    set y $head_y($chain)
    foreach flop $ordered {
        set wire_unimproved [expr {$wire_unimproved + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        lassign $flop name x y
    }
    set wire_unimproved [expr {$wire_unimproved + abs($tail_x($chain) - $x) + abs($tail_y($chain) - $y)}]
    set ordered [::yasawa::scan::improve $ordered $head_x($chain) $head_y($chain) $tail_x($chain) $tail_y($chain) $window]

    # Where the chain drives the port itself, a flop that already drives an
    # output port cannot end it, since its net would then carry two ports.
    # The nearest other flop takes its place.
    if {$tail_is_port($chain)} {
        for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
            set output [[$block findInst [lindex $ordered $index 0]] findITerm Q]
            if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] == 0} break
        }
        if {$index < 0} {
            error "every flop of chain $chain drives a port"
        }
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }

    set previous $head($chain)
    set x $head_x($chain)
    set y $head_y($chain)
    foreach flop $ordered {
        lassign $flop name flop_x flop_y
        set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
        set x $flop_x
        set y $flop_y
        set instance [$block findInst $name]
        set input [$instance findITerm SCD]
        set output [$instance findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_${name}_q"]
        }
        if {[$input getNet] ne "NULL"} {
            lappend old_nets [[$input getNet] getName]
            $input disconnect
        }
        $input connect $previous
        set previous [$output getNet]
    }
    set wire [expr {$wire + abs($tail_x($chain) - $x) + abs($tail_y($chain) - $y)}]

    # The last flop drives the output buffer or the port in place of the
    # RTL's tie cell or block pin
    lappend old_nets [[$tail($chain) getNet] getName]
    $tail($chain) disconnect
    $tail($chain) connect $previous

    if {$first eq ""} { set first [lindex $ordered 0 0] }
    set last [lindex $ordered end 0]
    lappend report_lines [list $chain $clock $target_of($chain) $first $last]
}

# Idle tie cells and buffers
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [::yasawa::scan::release $net]
    }
}

# Trace every chain from its port
set visited [dict create]
foreach line $report_lines {
    lassign $line chain clock expected
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced 0
    while 1 {
        set found [::yasawa::scan::targets $net]
        if {[llength $found] != 1} {
            error "chain $chain: [$net getName] reaches [llength $found] scan inputs or ports"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends on [$object getName]"
            }
            break
        }
        set instance [$object getInst]
        if {[[odb::dbStringProperty_find $instance scan_clock] getValue] ne $clock} {
            error "chain $chain ($clock) reaches [$instance getName] on another clock"
        }
        if {$kind eq "flop"} {
            set key [$instance getName]
            incr traced
            set net [[$instance findITerm Q] getNet]
        } else {
            set index [string range [[$object getMTerm] getName] 8 end-1]
            set key "[$instance getName] $index"
            incr traced [lindex [dict get $block_lengths [[$instance getMaster] getName]] $index]
            set net [[$instance findITerm "scan_out\[$index\]"] getNet]
        }
        if {[dict exists $visited $key]} {
            error "chain $chain reaches $key a second time"
        }
        dict set visited $key $chain
    }
    if {$traced != $expected} {
        error "chain $chain traces $traced flops, $expected were stitched"
    }
}
if {[dict size $visited] != [llength $scan_flops] + $block_chains} {
    error "the chains reach [dict size $visited] of [llength $scan_flops] scan flops and $block_chains block chains"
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
foreach line $report_lines {
    puts $channel [join $line " "]
}
close $channel
set blocks_part ""
if {$block_chains} {
    set blocks_part [format ", %.0f um of it from the RTL's wiring into %d block chains" [expr {double($block_wire) / $units}] $block_chains]
}
puts [format "Scan: %d chains of %d to %d flops, %.0f um of chain wire (%.0f um before 2-opt)%s, %d idle cells removed" \
    [llength $report_lines] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {double($wire + $block_wire) / $units}] [expr {double($wire_unimproved + $block_wire) / $units}] \
    $blocks_part $removed]
