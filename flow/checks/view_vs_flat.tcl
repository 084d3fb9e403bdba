# Worst paths into each tile input bus, timed through the tile views or flat

source [file join [file dirname [info script]] sta_common.tcl]

set side [setting CHECK_SIDE]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set paths_file [setting CHECK_PATHS]
set tolerance 0.010

# Setup at the slow corner, hold at the fast one
switch -- $corner {
    slow {
        set delay max
        set check setup
    }
    fast {
        set delay min
        set check hold
    }
    default {
        check_error "unknown corner $corner (slow or fast)"
    }
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e-3}
}

# View-based top
# As the top's sign-off times it: the top netlist and SPEF, the tiles as
# their Liberty view, and the mode's SDC read with the tree built.
if {$side eq "view"} {
    set top_netlist [readable [setting CHECK_TOP_NETLIST]]
    set top_spef [readable [setting CHECK_TOP_SPEF]]
    set tile_view [readable [setting CHECK_TILE_VIEW]]
    set sdc [readable [setting CHECK_SDC flow/constraints/sa_top.$mode.sdc]]

    set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        lappend libraries $sram_dir/${macro}_$sram_corner.lib
    }
    lappend libraries $tile_view
    foreach library $libraries {
        read_liberty [readable $library]
    }
    if {[get_lib_cells -quiet */sa_tile] eq ""} {
        check_error "$tile_view holds no sa_tile cell"
    }

    quiet_read "top netlist" {
        read_verilog $top_netlist
        link_design sa_top
    }
    quiet_read "top parasitics" {
        read_spef $top_spef
    }
    set ::clock_tree_built 1
    quiet_read "constraints $sdc" {
        read_sdc $sdc
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    quiet_read "top parasitics" {
        read_spef $top_spef
    }

    # Annotation
    # Drivers without a load need no parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing 0
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
        }
    }
    if {$missing} {
        check_error "$missing loaded top nets have no parasitics"
    }
} elseif {$side eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    check_error "unknown side $side (view or flat)"
}

# Analysis as in sign-off
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set tiles [lsort [lmap cell [get_cells -filter "ref_name == sa_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} {
    check_error "no sa_tile instance in the top"
}

# View side: every view path into a tile input, worst first in each bus
if {$side eq "view"} {
    set buses [dict create]
    foreach tile $tiles {
        foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
            if {[sta::is_clock $pin]} continue
            regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} bus
            dict lappend buses $bus $pin
        }
    }
    if {![dict size $buses]} {
        check_error "the tile view has no data inputs"
    }

    file mkdir [file dirname $paths_file]
    set channel [open $paths_file w]
    puts $channel [join [list view $corner $mode $check] "\t"]
    set count 0
    foreach bus [lsort [dict keys $buses]] {
        set pins [dict get $buses $bus]
        set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count [llength $pins] \
            -endpoint_path_count 1 -sort_by_slack]
        set timed {}
        foreach end $ends {
            set slack [$end slack]
            if {![finite $slack]} {
                check_error "unparsed slack $slack at [get_full_name [$end pin]]"
            }
            set start [get_property $end startpoint]
            if {[$start is_top_level_port]} {
                set kind port
                set start_name [get_full_name $start]
            } elseif {[get_property [$start instance] ref_name] eq "sa_tile"} {
                set kind pin
                set start_name [get_full_name $start]
            } else {
                set kind cell
                set start_name [get_full_name [$start instance]]
            }
            set transition [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
            set arrival [[[$end path] start_path] arrival]
            puts $channel [join [list path $bus [get_full_name [$end pin]] $transition \
                [format %.6f [ns $slack]] $kind $start_name [format %.6f [ns $arrival]]] "\t"]
            lappend timed [get_full_name [$end pin]]
            incr count
        }
        set unchecked {}
        foreach pin $pins {
            if {[get_full_name $pin] ni $timed} {
                lappend unchecked [get_full_name $pin]
            }
        }
        if {[llength $unchecked]} {
            puts $channel [join [list unchecked $bus $unchecked] "\t"]
        }
        if {[llength $ends]} {
            set worst [lindex $ends 0]
            puts [format "%-12s %3d of %3d pins timed, worst %7.3f ns at %s" $bus [llength $timed] \
                [llength $pins] [ns [$worst slack]] [get_full_name [$worst pin]]]
        } else {
            puts [format "%-12s %3d pins, none timed" $bus [llength $pins]]
        }
    }
    close $channel
    if {$count == 0} {
        check_error "no view path into any tile input in $mode at $corner"
    }
    puts "PASS $count view paths written to $paths_file"
    exit 0
}

# Flat side
# Each view path is taken again from its startpoint through the loads of its
# tile pin, and the worst one that ends inside that tile is compared. A path
# that starts at a neighbour's output pin starts at that pin's driver here.
proc leaf_pins {name direction} {
    set net [get_nets -quiet $name]
    if {$net eq "" || [get_full_name $net] ne $name} {
        check_error "no net $name inside the tile"
    }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        check_error "no $direction pin on $name inside the tile"
    }
    return $found
}

proc worst_inside {tiles args} {
    set ends [find_timing_paths {*}$args -path_delay $::delay -group_path_count 100 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set name [get_full_name [$end pin]]
        foreach tile $tiles {
            if {[string match $tile/* $name]} {
                return $end
            }
        }
    }
    if {[llength $ends]} {
        check_error "a flat path through a tile pin ends outside its tile, at [get_full_name [[lindex $ends 0] pin]]"
    }
    return ""
}

set channel [open [readable $paths_file]]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[lindex $lines 0] ne [join [list view $corner $mode $check] "\t"]} {
    check_error "$paths_file is not the view paths of $check in $mode at $corner"
}
set order {}
set view_paths [dict create]
set unchecked [dict create]
foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    set bus [lindex $fields 1]
    if {$bus ni $order} {
        lappend order $bus
    }
    switch -- [lindex $fields 0] {
        path {
            if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 4]]
                    || ![string is double -strict [lindex $fields 7]]} {
                check_error "unparsed line in $paths_file: $line"
            }
            dict lappend view_paths $bus [lrange $fields 2 end]
        }
        unchecked {
            dict set unchecked $bus [lindex $fields 2]
        }
        default {
            check_error "unparsed line in $paths_file: $line"
        }
    }
}
if {![dict size $view_paths]} {
    check_error "$paths_file lists no view path"
}

set rows {}
set faults 0
foreach bus $order {
    set notes {}

    # Pins without a view check must not be timed flat either
    set constant 0
    if {[dict exists $unchecked $bus]} {
        set names [dict get $unchecked $bus]
        set loads {}
        set constant 1
        foreach name $names {
            foreach pin [leaf_pins $name input] {
                lappend loads $pin
                if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                    set constant 0
                }
            }
        }
        set end [worst_inside $tiles -through $loads]
        if {$end ne ""} {
            set flat [ns [$end slack]]
            lappend rows [list $bus "[llength $names] pins" none "no check" [get_full_name [$end pin]] \
                [format %.3f $flat] none "FAULT (no view check)"]
            incr faults
        } elseif {!$constant} {
            check_error "[llength $names] pins of $bus are timed neither through the views nor flat,\
                and not all are constant, first [lindex $names 0]"
        } elseif {[dict exists $view_paths $bus]} {
            lappend notes "[llength $names] pins constant"
        } else {
            lappend rows [list $bus "[llength $names] pins" none "no path" none "no path" none \
                "constant in $mode"]
        }
    }
    if {![dict exists $view_paths $bus]} continue

    set entry [dict get $view_paths $bus]
    set untimed 0
    set compared 0
    foreach path $entry {
        lassign $path pin transition view kind start view_start
        set tile [lindex [split $pin /] 0]
        switch -- $kind {
            port { set from [list -from [get_ports $start]] }
            cell { set from [list -from [get_cells $start]] }
            pin { set from [list -through [leaf_pins $start output]] }
            default { check_error "unparsed startpoint kind $kind in $paths_file" }
        }
        set through [list -${transition}_through [leaf_pins $pin input]]
        set end [worst_inside [list $tile] {*}$from {*}$through]
        if {$end eq ""} {
            # A path that the flat design does not time (a constant blocks it in
            # this mode) has nothing to compare, so the next worse one is taken.
            set reached [find_timing_paths {*}$from {*}$through -path_delay $delay -unconstrained \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $reached]} {
                check_error "no flat path from $start through $pin"
            }
            incr untimed
            continue
        }
        if {![finite [$end slack]]} {
            check_error "unparsed flat slack through $pin"
        }
        set flat [ns [$end slack]]
        set difference [expr {$view - $flat}]

        # A port's input delay counts from the register nearest the mean clock
        # arrival, which differs between the view-based and the flat design.
        # The difference is taken at the flat design's port arrival, so that it
        # measures the path and not the reference.
        if {$kind eq "port"} {
            set shift [expr {$view_start - [ns [[[$end path] start_path] arrival]]}]
            set difference [expr {$delay eq "max" ? $difference + $shift : $difference - $shift}]
            if {abs($shift) >= 0.0005} {
                lappend notes [format "port arrival %+.3f ns through the views, taken out" $shift]
            }
        }
        if {$difference > $tolerance} {
            set verdict FAULT
            incr faults
        } else {
            set verdict ok
        }
        if {$untimed} {
            lappend notes "$untimed worse view paths not timed flat"
        }
        if {[llength $notes]} {
            append verdict " ([join $notes {, }])"
        }
        lappend rows [list $bus $pin $start [format %.3f $view] [get_full_name [$end pin]] \
            [format %.3f $flat] [format %+.3f $difference] $verdict]
        set compared 1
        break
    }
    if {!$compared} {
        check_error "none of the [llength $entry] view paths into $bus is timed flat"
    }
}

# Table
set report [setting CHECK_REPORT]
file mkdir [file dirname $report]
set title [string totitle "$check, $corner corner, [dict get {func functional shift shift} $mode] mode"]
set channel [open $report w]
puts $channel ".. list-table:: $title"
puts $channel "   :header-rows: 1"
puts $channel ""
set header {Bus "Tile pin" Startpoint "View slack (ns)" "Flat endpoint" "Flat slack (ns)" "View minus flat (ns)" Verdict}
foreach row [concat [list $header] $rows] {
    set marker "*"
    foreach cell $row {
        if {[regexp {/|\[} $cell]} {
            set cell "``$cell``"
        }
        puts $channel "   $marker - $cell"
        set marker " "
    }
}
close $channel

foreach row $rows {
    lassign $row bus pin start view endpoint flat difference verdict
    puts [format "%-12s view %7s flat %7s diff %7s %s  %s" $bus $view $flat $difference $verdict $pin]
}
puts "table $report"
if {$faults} {
    puts "FAIL $faults tile input buses with a view slack more than $tolerance ns above the flat one"
    exit 1
}
puts "PASS $check in $mode at $corner"
exit 0
