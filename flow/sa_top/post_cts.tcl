# Clock tree completion and timing repair

# The clock net of the first register that a macro's read data reaches,
# looking through the buffers that repair may have put on the read nets
proc capture_clock_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set register [$load getInst]
                if {$register eq $inst} continue
                if {[[$register getMaster] isSequential]} {
                    set clock [$register findITerm CLK]
                    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                        return [$clock getNet]
                    }
                }
                foreach output [$register getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "[$inst getName]: no capture register found on its read data"
}

# SRAM clock pins get their own copy of their capture register's leaf
# buffer, fed from the tree one stage above that leaf, so that each macro
# and its capture register share a branch and the macro is clocked a little
# early, which the read path gains and the macros' input hold (0.85 ns on the
# address at the slow corner) loses: top-route-8, with no early clock, needed
# 1,400 hold buffers, most of them at the macros' inputs. Two stages (about
# 0.25 ns early, top-route-9) set the flat tree's earliest arrival and its
# routed skew to 0.738 ns against 0.7. Port B of a two-port macro writes on
# the same clock as its port A. A net that has no room under the Liberty
# fanout limit of 8 is passed over for the one below it.
set max_clock_fanout 8
set sram_levels_up 1
set macro_pins {}
foreach iterm $::sram_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

set sram_leaves 0
dict for {macro pins} $macro_pins {
    set leaf [capture_clock_net $macro]
    set driver [clock_driver $leaf]
    if {$driver eq ""} {
        foreach iterm $pins { $iterm connect $leaf }
        continue
    }
    set master [[$driver getInst] getMaster]
    # The leaf buffer's input net, then the nets above it, up to
    # sram_levels_up stages. The highest one with room takes the copy. With
    # none, the pins join the leaf itself if it has room (top-route-9 put
    # seven copies on full nets, which then drove 9 loads).
    set feed [[[$driver getInst] findITerm A] getNet]
    set candidates [list $feed]
    for {set level 0} {$level < $sram_levels_up} {incr level} {
        set upper [clock_driver $feed]
        if {$upper eq "" || ![string match sg13g2_buf* [[[$upper getInst] getMaster] getName]]} break
        set feed [[[$upper getInst] findITerm A] getNet]
        lappend candidates $feed
    }
    set feed ""
    foreach net [lreverse $candidates] {
        if {[input_loads $net] < $max_clock_fanout} {
            set feed $net
            break
        }
    }
    if {$feed eq ""} {
        if {[input_loads $leaf] + [llength $pins] > $max_clock_fanout} {
            error "[$macro getName]: no clock net with room for its pins near [$leaf getName]"
        }
        foreach iterm $pins { $iterm connect $leaf }
        continue
    }
    set block [ord::get_db_block]
    while {[$block findInst "clkbuf_sram_$sram_leaves"] ne "NULL" || [$block findNet "clknet_sram_$sram_leaves"] ne "NULL"} {
        incr sram_leaves
    }
    set copy [odb::dbInst_create $block $master "clkbuf_sram_$sram_leaves"]
    set net [odb::dbNet_create $block "clknet_sram_$sram_leaves"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm X] connect $net
    foreach iterm $pins { $iterm connect $net }
    set box [[lindex $pins 0] getBBox]
    $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $copy setPlacementStatus PLACED
    incr sram_leaves
}
puts "SRAM clock pins: [dict size $macro_pins] macros, $sram_leaves on their own copy of a leaf buffer"

# Branches balanced to the tiles' first registers
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
estimate_parasitics -placement

# Port budgets now follow the built tree
set ::clock_tree_built 1
source $::env(SA_TOP_SDC)

# Rebuffer chains
# Setup repair after placement, with ideal clocks, can string dozens of
# single-fanout buffers on one net and then fail on that path (40 on the
# self-test's state decode in run top-route-7). Buffers of such chains go
# before the repair with the tree's arrivals.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set output [[$inst findITerm X] getNet]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
            && ![llength [$output getBTerms]]} {
        lappend chained $inst
    }
}
foreach inst $chained {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "rebuffer chains: [llength $chained] buffers removed"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
