# Cells of a database by the step of the flow that added them
# CENSUS_ODB database, CENSUS_SYNTH_ODB synthesized database (optional, for
# resizes and removals), CHECK_REPORT report path

proc check_error {message} {
    puts "ERROR: $message"
    exit 2
}

proc open_database {path} {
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
    return $block
}

proc area_of {master} {
    set units [[[$master getLib] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

foreach name {CENSUS_ODB CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_error "$name is not set"
    }
}
set block [open_database $::env(CENSUS_ODB)]

# Kinds, in the order they are tried. Names follow the flow's tools:
# repair_design (place, wire, fanout, load_slew, split, max_cap), repair_timing
# (rebuffer, hold), clock_tree_synthesis (clkbuf, clkload, delaybuf),
# buffer_ports (input, output), the flow's own pin diodes, and the post-route
# ECO's own buffers (reset_edge and slew_edge at pins, removal_delay on reset
# pins, clkeco in clock chains).
set kinds {
    block       "macros and tiles"
    filler      "fill and decap (counted apart)"
    tap         "tap and end caps (counted apart)"
    antenna     "antenna diodes"
    tie         "tie cells"
    clock       "clock tree buffers"
    clock_load  "clock tree dummy loads"
    hold        "hold buffers"
    port        "port buffers"
    repair      "timing and design repair buffers"
    synthesized "synthesized cells"
    unknown     "added by the flow, of no known kind"
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    set leaf [lindex [split [string map {\\/ |} $name] /] end]
    if {[$master isBlock]} {
        return block
    }
    switch -- [$master getType] {
        CORE_SPACER {return filler}
        CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST {return tap}
        CORE_ANTENNACELL {return antenna}
    }
    if {[regexp {^(ANTENNA|pin_diode)} $leaf]} {
        return antenna
    }
    if {[regexp {^sg13g2_tie(hi|lo)} [$master getName]]} {
        return tie
    }
    switch -regexp -- $leaf {
        {^clkload\d+$} {return clock_load}
        {^(clkbuf|delaybuf|cts|clk_trunk|trunk|clkeco)} {return clock}
        {^(hold|removal_delay)\d*$} {return hold}
        {^(reset_edge|slew_edge)\d*$} {return repair}
        {^(input|output)\d+$} {return port}
        {^(place|rebuffer|wire|fanout|load_slew|split|max_cap|max_length|gate_clone|buffer)\d+$} {return repair}
    }
    if {[$inst getSourceType] eq "NETLIST" || [$inst getSourceType] eq "NONE"} {
        return synthesized
    }
    return unknown
}

# What a tie cell holds: a flop's reset or set, a macro pin, a tile pin or logic
proc tie_use {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} {
                return [expr {[$master getName] eq "sa_tile" ? "tile inputs" : "macro inputs"}]
            }
            if {[[$load getMTerm] getName] in {RESET_B SET_B}} {
                return "flop reset and set pins"
            }
            return "logic inputs"
        }
        if {[llength [$net getBTerms]]} {
            return "ports"
        }
        return "unconnected"
    }
    return "unconnected"
}

# What a hold buffer's chain ends on
proc chain_end {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return "(unconnected)"
        }
        set next ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            set master [$load_inst getMaster]
            if {[is_buffer $master] && [kind_of $load_inst] in {hold repair}} {
                set next $load_inst
                continue
            }
            if {[$master isBlock]} {
                return "[$master getName] input"
            }
            set pin [[$load getMTerm] getName]
            if {[regexp {dfrbp|sdfrbp|dlhq|dllr} [$master getName]]} {
                return [expr {$pin eq "SCD" ? "flop scan input (SCD)" : "flop $pin"}]
            }
            return "gate input"
        }
        if {$next eq ""} {
            return [expr {[llength [$net getBTerms]] ? "output port" : "(no load)"}]
        }
        set inst $next
    }
    return "(deep)"
}

# Source of a repair buffer's tree: the first driver that is not a buffer
proc tree_root {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return "(unconnected)"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "(undriven)"}]
        }
        if {![is_buffer [$driver getMaster]] || [kind_of $driver] eq "synthesized"} {
            set master [[$driver getMaster] getName]
            set type [expr {[regexp {^sg13g2_tie} $master] ? "tie" : [regexp {dfrbp|dlhq|dllr|sdf} $master] ? "flop" : "gate"}]
            return "$type [$net getName]"
        }
        set inst $driver
    }
    return "(deep)"
}

array set count {}
array set area {}
array set ties {}
array set roots {}
array set prefixes {}
array set hold_ends {}
set instances {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    set cell_area [area_of [$inst getMaster]]
    incr count($kind)
    set area($kind) [expr {([info exists area($kind)] ? $area($kind) : 0.0) + $cell_area}]
    set leaf [lindex [split [string map {\\/ |} [$inst getName]] /] end]
    switch -- $kind {
        tie {
            incr ties([tie_use $inst])
        }
        hold {
            incr hold_ends([chain_end $inst])
        }
        repair {
            regsub -all {\d+} $leaf {} prefix
            incr prefixes($prefix)
            set root [tree_root $inst]
            regsub -all {\\?\[\d+\\?\]} [string map {\\ ""} $root] {} root
            regsub {(^| |/)(_\d+_|net\d+)$} $root {\1(internal net)} root
            incr roots($root)
        }
        unknown {
            regsub -all {\d+} $leaf {N} prefix
            incr prefixes(unknown:$prefix)
        }
    }
    dict set instances [$inst getName] [[$inst getMaster] getName]
}

set lines [list "Cell census of [$block getName] in $::env(CENSUS_ODB)"]
lappend lines [format "  %-40s %8s %12s" kind cells "area (um2)"]
set cells 0
set cell_area 0.0
foreach {kind label} $kinds {
    if {![info exists count($kind)]} continue
    lappend lines [format "  %-40s %8d %12.0f" $label $count($kind) $area($kind)]
    if {$kind ni {filler tap}} {
        incr cells $count($kind)
        set cell_area [expr {$cell_area + $area($kind)}]
    }
}
lappend lines [format "  %-40s %8d %12.0f" "total without fill, decap and taps" $cells $cell_area]

if {[array size ties]} {
    lappend lines "" "Tie cells by what their first load is"
    foreach use [lsort [array names ties]] {
        lappend lines [format "  %-40s %8d" $use $ties($use)]
    }
}
if {[array size hold_ends]} {
    lappend lines "" "Hold buffers by the pin their chain ends on (a chain of n buffers counts n times)"
    foreach end [lsort [array names hold_ends]] {
        lappend lines [format "  %-40s %8d" $end $hold_ends($end)]
    }
}
if {[array size roots]} {
    lappend lines "" "Repair buffers by name"
    foreach prefix [lsort [array names prefixes]] {
        if {[string match unknown:* $prefix]} continue
        lappend lines [format "  %-40s %8d" $prefix $prefixes($prefix)]
    }
    lappend lines "" "Repair buffers by the net whose tree they are in (twenty largest)"
    set ranked {}
    foreach root [array names roots] {
        lappend ranked [list $root $roots($root)]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 19] {
        lappend lines [format "  %-60s %8d" {*}$entry]
    }
}

# Against the synthesized netlist
set unknown [expr {[info exists count(unknown)] ? $count(unknown) : 0}]
if {[info exists ::env(CENSUS_SYNTH_ODB)] && $::env(CENSUS_SYNTH_ODB) ne ""} {
    set synthesized [open_database $::env(CENSUS_SYNTH_ODB)]
    set kept 0
    set resized 0
    set removed 0
    array set resizes {}
    array set removals {}
    foreach inst [$synthesized getInsts] {
        set name [$inst getName]
        if {![dict exists $instances $name]} {
            incr removed
            incr removals([[$inst getMaster] getName])
            continue
        }
        incr kept
        set before [[$inst getMaster] getName]
        set after [dict get $instances $name]
        if {$before ne $after} {
            incr resized
            incr resizes($before|$after)
        }
    }
    lappend lines "" "Against the synthesized netlist [$synthesized getName] ([llength [$synthesized getInsts]] instances)"
    lappend lines [format "  %-40s %8d" "kept" $kept]
    lappend lines [format "  %-40s %8d" "resized" $resized]
    lappend lines [format "  %-40s %8d" "removed" $removed]
    set ranked {}
    foreach master [array names removals] {
        lappend ranked [list $master $removals($master)]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 4] {
        lappend lines [format "    %-38s %8d" {*}$entry]
    }
    lappend lines "  resized, commonest changes"
    set ranked {}
    foreach change [array names resizes] {
        lappend ranked [list [string map {| " to "} $change] $resizes($change)]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 9] {
        lappend lines [format "    %-38s %8d" {*}$entry]
    }
}

lappend lines ""
if {$unknown} {
    foreach prefix [lsort [array names prefixes unknown:*]] {
        lappend lines [format "  unknown %-32s %8d" [string range $prefix 8 end] $prefixes($prefix)]
    }
    lappend lines "FAIL $unknown cells added by the flow match no known kind"
} else {
    lappend lines "PASS"
}
file mkdir [file dirname $::env(CHECK_REPORT)]
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {$unknown ? 1 : 0}]
