# Compute-clock insertion delay, skew and clock-path slew of the flat sa_top, one corner and mode per session

source [file join [file dirname [info script]] flat_design.tcl]
set report [setting CHECK_REPORT]
file mkdir [file dirname $report]
set insertion_limit 5.1
set skew_limit 0.7

# Arrivals are taken without the OCV derate, because the limits describe the
# tree as built and not a pessimistic pairing of early and late paths.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

# Sinks
# Every register clock pin that clk reaches, in both levels, and the clock
# pins of the buffer macros, whose Liberty has checks but no flip-flop.
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name $macro]/$name]
        if {$pin ne ""} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

set arrivals {}
set counts [dict create top 0 tile 0 macro 0]
set groups [dict create]
set unclocked {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    lappend arrivals [list $arrival $name]
    if {[regexp {^(u_tile_r\d_c\d)/} $name -> tile]} {
        dict incr counts tile
        dict lappend groups $tile $arrival
    } elseif {[regexp {/[AB]_CLK$} $name]} {
        dict incr counts macro
        dict lappend groups "macro clock pins" $arrival
    } else {
        dict incr counts top
        dict lappend groups "top registers" $arrival
    }
}
if {[llength $unclocked]} {
    check_error "[llength $unclocked] clock pins without an arrival, first: [lindex $unclocked 0]"
}
dict for {level count} $counts {
    if {$count == 0} {
        check_error "no $level clock pins found"
    }
}
if {[dict get $counts macro] != 28} {
    check_error "expected 28 macro clock pins (12 single-port, 8 two-port), found [dict get $counts macro]"
}

set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set total 0.0
foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

# Clock-path slew
# Only a limit that the SDC sets with set_max_transition -clock_path binds.
set slew_limit ""
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_max_transition\M} $line] || ![string match "*-clock_path*" $line]} continue
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        check_error "$sdc: unparsed clock slew limit: $line"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
    }
}
close $channel

set slews {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        check_error "no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew [get_full_name $pin]]
}
if {![llength $slews]} {
    check_error "no clock network pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst_slew [lindex $slews 0 0]

# Report
set failures {}
if {$latest > $insertion_limit} {
    lappend failures "insertion delay [format %.3f $latest] ns over $insertion_limit ns"
}
if {$skew > $skew_limit} {
    lappend failures "skew [format %.3f $skew] ns over $skew_limit ns"
}
set over_slew 0
if {$slew_limit ne ""} {
    foreach item $slews {
        if {[lindex $item 0] > $slew_limit} {
            incr over_slew
        }
    }
    if {$over_slew} {
        lappend failures "$over_slew clock network pins over the $slew_limit ns slew limit"
    }
}

set lines {}
lappend lines "Compute clock tree of sa_top, $mode mode, $corner corner"
lappend lines "netlists $top_netlist $tile_netlist"
lappend lines "parasitics $top_spef $tile_spef"
lappend lines ""
lappend lines [format "sinks            %d (top %d, tiles %d, macro clock pins %d)" [llength $arrivals] \
    [dict get $counts top] [dict get $counts tile] [dict get $counts macro]]
lappend lines [format "arrival min      %.3f ns" $earliest]
lappend lines [format "arrival max      %.3f ns (limit %.1f)" $latest $insertion_limit]
lappend lines [format "arrival mean     %.3f ns" $mean]
lappend lines [format "skew             %.3f ns (limit %.1f)" $skew $skew_limit]
if {$slew_limit eq ""} {
    lappend lines [format "clock slew max   %.3f ns (no set_max_transition -clock_path in the SDC)" $worst_slew]
} else {
    lappend lines [format "clock slew max   %.3f ns (limit %s, %d pins over)" $worst_slew $slew_limit $over_slew]
}
set summary $lines

lappend lines "" [format "%-18s %6s %9s %9s %9s" group sinks min max mean]
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set sum [tcl::mathop::+ {*}$values]
    lappend lines [format "%-18s %6d %9.3f %9.3f %9.3f" $group [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}
lappend lines "" "Latest sinks"
foreach item [lrange [lreverse $arrivals] 0 9] {
    lappend lines [format "  %8.3f  %s" {*}$item]
}
lappend lines "" "Earliest sinks"
foreach item [lrange $arrivals 0 9] {
    lappend lines [format "  %8.3f  %s" {*}$item]
}
lappend lines "" "Highest clock slew"
foreach item [lrange $slews 0 9] {
    lappend lines [format "  %8.3f  %s" {*}$item]
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $summary "\n"]
puts "report $report"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure in $mode at $corner"
    }
    exit 1
}
puts "PASS $mode at $corner"
exit 0
