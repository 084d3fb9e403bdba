# Compute-clock skew on routed parasitics

# The tree is balanced at the clock stage on placement estimates. Routed and
# read at the slow corner, release run 2's sinks spread over 1.280 ns (flat
# tree check, at most 0.7): the weight buffers' macros and registers came
# 0.5 to 1.0 ns before the drain columns. Here every early sink or subtree
# gets a chain of buffers in front of it, from the arrivals that the ECO
# reads on the corner's extracted parasitics, until all sinks lie within
# 0.55 ns of the latest one.

source [file join [file dirname [file normalize [info script]]] .. lib clock_cells.tcl]

# A tile's registers follow its clock pin by 1.205 to 1.255 ns at the slow
# corner: release run 2's flat tree check against the pin arrivals that this
# step reads on the same layout.
set ::tile_latency_early 1.205
set ::tile_latency_late 1.255
set ::skew_window 0.55
set ::chain_step 0.11
set ::chain_master sg13g2_buf_2

# Arrivals are nominal, as the limits are. eco.tcl sources the SDC again
# afterwards, which sets its derates back.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

# Sinks with their earliest and latest register behind them
proc clock_sinks {} {
    set sinks [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        dict set sinks [sta::sta_to_db_pin $pin] [list $arrival $arrival]
    }
    foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        dict set sinks [sta::sta_to_db_pin $pin] [list $arrival $arrival]
    }
    foreach cell [get_cells u_tile_*] {
        if {[get_property $cell ref_name] ne "sa_tile"} continue
        set pin [get_pins [get_full_name $cell]/clk]
        set arrival [get_property $pin arrival_max_rise]
        dict set sinks [sta::sta_to_db_pin $pin] \
            [list [expr {$arrival + $::tile_latency_early}] [expr {$arrival + $::tile_latency_late}]]
    }
    dict for {iterm range} $sinks {
        if {![string is double -strict [lindex $range 0]]} {
            error "clock ECO: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc branch_range {net} {
    if {[info exists ::branch_ranges($net)]} { return $::branch_ranges($net) }
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::sinks $iterm]} {
            lassign [dict get $::sinks $iterm] sink_low sink_high
        } elseif {[tree_cell $inst] && $iterm eq [clock_input $inst]} {
            set output [clock_output $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lassign [branch_range [$output getNet]] sink_low sink_high
        } else {
            continue
        }
        set low [expr {min($low, $sink_low)}]
        set high [expr {max($high, $sink_high)}]
    }
    set ::branch_ranges($net) [list $low $high]
    return $::branch_ranges($net)
}

# Buffers in front of one input, placed at the input
proc delay_input {iterm stages} {
    lassign [$iterm getAvgXY] found x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $::chain_master -load_pins $pin -location $location \
            -buffer_name clkeco -net_name clkeco_net
    }
    incr ::chain_buffers $stages
    incr ::chains
}

# A branch that is early as a whole takes the delay at its root, if its
# latest sink has room for it; otherwise its own inputs are visited.
proc delay_early {net window_low window_high} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::sinks $iterm]} {
            lassign [dict get $::sinks $iterm] low high
            set branch ""
        } elseif {[tree_cell $inst] && $iterm eq [clock_input $inst]} {
            set output [clock_output $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set branch [$output getNet]
            lassign [branch_range $branch] low high
        } else {
            continue
        }
        set need [expr {$window_low - $low}]
        if {$need <= $::chain_step / 2} continue
        set room [expr {$window_high - $high}]
        set stages [expr {int(floor($need / $::chain_step + 0.5))}]
        while {$stages > 0 && $stages * $::chain_step > $room + 0.02} { incr stages -1 }
        if {$stages * $::chain_step < $need - $::chain_step && $branch ne ""} {
            delay_early $branch $window_low $window_high
        } elseif {$stages > 0} {
            delay_input $iterm $stages
        }
    }
}

# Up to three passes catch branches that the rounding of a chain left short.
# The ECO runs this file at global scope, where a plain 'chains' would be the
# counter itself and end the loop after the first pass.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::chains 0
set ::chain_buffers 0
for {set pass 0} {$pass <= 3} {incr pass} {
    set ::sinks [clock_sinks]
    array unset ::branch_ranges
    lassign [branch_range $clock_net] earliest latest
    puts [format "clock ECO pass %d: %d sinks, arrivals %.3f to %.3f ns, skew %.3f ns" \
        $pass [dict size $::sinks] $earliest $latest [expr {$latest - $earliest}]]
    if {$pass == 3} break
    set chains_before $::chains
    delay_early $clock_net [expr {$latest - $::skew_window}] $latest
    if {$::chains == $chains_before} break
}
puts "clock ECO: $::chains chains, $::chain_buffers buffers"
