# Hand-off SDC of one level and mode, timed from the hand-off views alone and held to sign-off's slacks

source [file join [file dirname [info script]] sta_common.tcl]

set views [setting CHECK_VIEWS]
set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set signoff [setting CHECK_SIGNOFF]
set tolerance [setting CHECK_TOLERANCE_PS 2]
set netlist [readable [setting CHECK_NETLIST $views/$level/$level.v]]
set spef [readable $views/$level/${level}_$corner.spef]
set sdc [readable [setting CHECK_SDC $views/$level/$level.$mode.sdc]]

switch -- $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
        set side max
        set check setup
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
        set side min
        set check hold
    }
    default {
        check_error "unknown corner $corner (slow or fast)"
    }
}
set signoff_slacks [readable $signoff/timing/$mode/$cell_corner/sta.tsv]

# Plain SDC only
# Any other command (source, proc, a variable or a timer's own) needs a file
# or a tool that the chip team does not have. Of Tcl, SDC allows only list,
# expr and setting sdc_version.
set sdc_commands {
    create_clock create_generated_clock create_voltage_area current_design current_instance group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
    set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy
    set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
    set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_units set_voltage
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set object_commands {
    expr list all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports
}
set channel [open $sdc]
set text [regsub -all {\\\n\s*} [read $channel] { }]
close $channel
set strays 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    set inner [regexp -all -inline {\[(\S+)} [regsub -all {\{[^\}]*\}} $line {}]]
    set unknown [expr {$command ni $sdc_commands && ![regexp {^set sdc_version [0-9.]+$} $line]}]
    foreach {match word} $inner {
        if {$word ni $object_commands} {
            set unknown 1
        }
    }
    if {$unknown && [incr strays] <= 20} {
        puts "FAIL not plain SDC: [string range $line 0 199]"
    }
}
if {$strays} {
    puts "FAIL $strays lines of $sdc are not plain SDC"
    exit 1
}

# Views
set sram_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list [setting PLATFORM_DIR]/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $sram_dir/${macro}_$sram_corner.lib
}
if {$level eq "sa_top"} {
    lappend libraries $views/sa_tile/sa_tile_$corner.lib
}
quiet_read "Liberty" {
    foreach library $libraries {
        read_liberty [readable $library]
    }
}
quiet_read "netlist" {
    read_verilog $netlist
    link_design $level
}
quiet_read "parasitics" {
    read_spef $spef
}
quiet_read "constraints" {
    read_sdc $sdc
}

# Sign-off's timer settings beside the SDC
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Unannotated nets
# A driver without loads (the tree builder's dummy loads) has no parasitics
# to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found \d+ partially} $annotation -> count listed]} {
    check_error "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
    set net [[get_pins [string trim $name]] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated [string trim $name]
    }
}
if {[llength $unannotated]} {
    puts "FAIL [llength $unannotated] loaded nets have no parasitics, for example [lrange $unannotated 0 4]"
    exit 1
}

# Port budgets
# Sign-off's constraints, as its timer held them, give each port delay
# against a reference register. Its clock arrival in this session, late for
# -max and early for -min, turns that into the delay from the clock edge,
# which the hand-off SDC must hold for every port. The mean of both arrivals
# must also agree with the one sign-off reports for the register.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        set pin [get_pins -quiet "[string map {/ \\/} $instance]/[file tail $name]"]
    }
    if {$pin eq ""} {
        puts "FAIL reference register pin $name is not in the hand-off netlist"
        exit 1
    }
    return $pin
}

proc reference_arrival {name clock_name side} {
    set vertex [lindex [[find_pin $name] vertices] 0]
    set clock [sta::find_clock $clock_name]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> label] && $label eq $clock_name} {
            lappend found [expr {[$path arrival] - [$clock time rise]}]
        }
    }
    $paths finish
    if {![llength $found]} {
        puts "FAIL no propagated rise of $clock_name at $name"
        exit 1
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

proc port_delays {file} {
    set delays {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
                $line -> command value clock options port]} continue
        set reference ""
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
        set flags [split $options]
        foreach side {min max} {
            if {"-$side" in $flags || ("-min" ni $flags && "-max" ni $flags)} {
                dict set delays [list $command $clock $side $port] [list $value $reference]
            }
        }
    }
    close $channel
    return $delays
}

sta::worst_slack_cmd max
set handed [port_delays $sdc]
set budgets [port_delays $signoff/timing/$mode/$cell_corner/effective.sdc]
set budget_misses {}
set arrivals {}
dict for {key entry} $budgets {
    lassign $key command clock budget_side port
    if {$budget_side ne $side} continue
    lassign $entry value reference
    set expected $value
    if {$reference ne ""} {
        if {![dict exists $arrivals "$reference $clock"]} {
            dict set arrivals "$reference $clock" [reference_arrival $reference $clock $side]
        }
        set arrival [dict get $arrivals "$reference $clock"]
        set expected [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    }
    if {![dict exists $handed $key]} {
        lappend budget_misses "$command -$side $port ($clock): missing"
    } elseif {abs([lindex [dict get $handed $key] 0] - $expected) * 1000 > $tolerance} {
        lappend budget_misses [format "%s -%s %s (%s): %s, sign-off's budget gives %.4f" \
            $command $side $port $clock [lindex [dict get $handed $key] 0] $expected]
    }
}
dict for {key entry} $handed {
    if {[lindex $key 2] eq $side && ![dict exists $budgets $key]} {
        lappend budget_misses "[lindex $key 0] -$side [lindex $key 3] ([lindex $key 1]): not in sign-off"
    }
}

set arrival_lines {}
set channel [open $signoff_slacks]
foreach line [split [read $channel] \n] {
    if {![regexp {^reference\t(\S+)\t(\S+)\t(\S+)$} $line -> clock pin mean]} continue
    set ours_mean [expr {([reference_arrival $pin $clock min] + [reference_arrival $pin $clock max]) / 2}]
    set arrival_line [format "reference %s at %s: mean arrival %.4f ns, sign-off %.4f ns" $clock $pin $ours_mean $mean]
    lappend arrival_lines $arrival_line
    if {abs($ours_mean - $mean) * 1000 > $tolerance} {
        lappend budget_misses $arrival_line
    }
}
close $channel

# Worst slack of each endpoint
# Both sides take the worst path of every endpoint, as sign-off lists them,
# and an endpoint that ends several path groups keeps its smallest slack.
# Names are compared without escapes, because the netlist escapes the '/' in
# flat instance names.
proc plain {name} {
    string map {\\ {}} $name
}
set ports {}
foreach port [get_ports *] {
    dict set ports [plain [get_full_name $port]] [get_property $port direction]
}

set ours {}
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [plain [get_full_name [$end pin]]]
    set start [plain [get_full_name [get_property $end startpoint]]]
    set slack [expr {[sta::time_sta_ui [$end slack]]}]
    if {![dict exists $ours $pin] || $slack < [lindex [dict get $ours $pin] 0]} {
        dict set ours $pin [list $slack $start]
    }
}

set theirs {}
set channel [open $signoff_slacks]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
    lassign [lrange $fields 4 6] slack pin start
    set pin [plain $pin]
    set start [plain $start]
    if {![dict exists $theirs $pin] || $slack < [lindex [dict get $theirs $pin] 0]} {
        dict set theirs $pin [list $slack $start]
    }
}
close $channel
if {![dict size $theirs]} {
    check_error "$signoff_slacks holds no $check slacks"
}

# Port groups
# A bus is one group. An input's paths end at registers and macros, an
# output's start at them, and paths from port to port are left out. The
# worst path of a group is reported from the hand-off alone. Sign-off lists
# only the worst path of each endpoint, so the comparison takes the worst of
# those that start or end at the group, on both sides alike. A group that is
# never the worst at any endpoint has no figure there.
proc show {slack} {
    if {$slack eq ""} {
        return -
    }
    format %.4f $slack
}

proc endpoint_figures {endpoints ports} {
    set figures {}
    dict for {pin entry} $endpoints {
        lassign $entry slack start
        set from_port [dict exists $ports $start]
        if {$from_port == [dict exists $ports $pin]} continue
        set group [regsub {\[\d+\]$} [expr {$from_port ? $start : $pin}] {}]
        if {![dict exists $figures $group] || $slack < [dict get $figures $group]} {
            dict set figures $group $slack
        }
    }
    return $figures
}
set our_endpoints [endpoint_figures $ours $ports]
set their_endpoints [endpoint_figures $theirs $ports]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [plain [get_full_name $source]]
    }
}
set groups {}
dict for {port direction} $ports {
    if {$port ni $clock_ports && $direction in {input output}} {
        dict lappend groups [regsub {\[\d+\]$} $port {}] $port
    }
}

set misses 0
set lines [list "$level $mode, $check at the $corner corner ($cell_corner), slack in ns, tolerance $tolerance ps"]
set columns "%-16s %-14s %9s %9s %9s %8s  %s"
lappend lines [format $columns "port group" path worst endpoint sign-off "diff ps" "worst port"]
foreach group [lsort [dict keys $groups]] {
    set members [get_ports [dict get $groups $group]]
    set input [expr {[get_property [lindex $members 0] direction] eq "input"}]
    set worst ""
    set worst_port ""
    set found [sta::find_timing_paths -path_delay $side {*}[expr {$input ? "-from" : "-to"}] $members \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $found {
        set start [plain [get_full_name [get_property $end startpoint]]]
        set pin [plain [get_full_name [$end pin]]]
        if {[dict exists $ports $start] && [dict exists $ports $pin]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_port [expr {$input ? $start : $pin}]
        }
    }

    set ours_here [expr {[dict exists $our_endpoints $group] ? [dict get $our_endpoints $group] : ""}]
    set theirs_here [expr {[dict exists $their_endpoints $group] ? [dict get $their_endpoints $group] : ""}]
    if {$ours_here eq "" && $theirs_here eq ""} {
        set difference ""
    } elseif {$ours_here eq "" || $theirs_here eq ""} {
        set difference FAIL
        incr misses
    } else {
        set difference [format %.2f [expr {($ours_here - $theirs_here) * 1000}]]
        if {abs($difference) > $tolerance} {
            append difference " FAIL"
            incr misses
        }
    }
    lappend lines [format $columns $group [expr {$input ? "port-register" : "register-port"}] \
        [show $worst] [show $ours_here] [show $theirs_here] $difference $worst_port]
}

# Every endpoint
# The groups above show the port budgets. Every other endpoint is compared
# too, because a lost exception or derate shows on register paths first.
set worst 0.0
set worst_pin ""
set differing {}
dict for {pin entry} $theirs {
    if {![dict exists $ours $pin]} {
        lappend differing "$pin: unconstrained in the hand-off"
        continue
    }
    set difference [expr {([lindex [dict get $ours $pin] 0] - [lindex $entry 0]) * 1000}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pin $pin
    }
    if {abs($difference) > $tolerance} {
        lappend differing [format "%s: %.4f against %.4f ns" $pin [lindex [dict get $ours $pin] 0] [lindex $entry 0]]
    }
}
dict for {pin entry} $ours {
    if {![dict exists $theirs $pin]} {
        lappend differing "$pin: constrained only in the hand-off"
    }
}
lappend lines [format "%d endpoints in the hand-off, %d in sign-off, largest difference %.2f ps (%s)" \
    [dict size $ours] [dict size $theirs] $worst $worst_pin]
foreach line [lrange $differing 0 19] {
    lappend lines "FAIL endpoint $line"
}
if {[llength $differing]} {
    lappend lines "FAIL [llength $differing] endpoints differ from sign-off"
    incr misses
}

lappend lines [format "%d port delays (-%s) held to sign-off's budgets, %d differ" \
    [llength [lsearch -all -index 2 [dict keys $handed] $side]] $side [llength $budget_misses]]
foreach line [lrange $budget_misses 0 19] {
    lappend lines "FAIL budget $line"
}
if {[llength $budget_misses]} {
    incr misses
}
lappend lines {*}$arrival_lines

lappend lines [expr {$misses ? "FAIL $level $mode $corner" : "PASS $level $mode $corner"}]
puts [join $lines \n]
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
exit [expr {$misses ? 1 : 0}]
