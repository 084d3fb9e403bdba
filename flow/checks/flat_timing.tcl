# Flat setup and hold of sa_top with its tiles, one corner and mode per session

source [file join [file dirname [info script]] flat_design.tcl]
set report [setting CHECK_REPORT]
file mkdir [file dirname $report]

# Figures
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        check_error "no constrained path in $mode at $corner"
    }
}

set summary [format "%-6s %-6s %10.3f %12.3f %10.3f %12.3f %8d %8d" $corner $mode \
    $setup_wns $setup_tns $hold_wns $hold_tns $setup_failing $hold_failing]
set channel [open $report w]
puts $channel "Flat timing of sa_top, $mode mode, $corner corner"
puts $channel "netlists $top_netlist $tile_netlist"
puts $channel "parasitics $top_spef $tile_spef"
puts $channel ""
puts $channel "corner mode   setup WNS    setup TNS   hold WNS     hold TNS  setup-F   hold-F"
puts $channel $summary
puts $channel ""
close $channel

# Ten worst paths of each check
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
sta::parse_report_path_options report_checks options full 0
foreach {delay title} {max "setup" min "hold"} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        check_error "no $title path found in $mode at $corner"
    }
    set channel [open $report a]
    puts $channel "Ten worst $title paths"
    close $channel
    sta::redirect_file_append_begin $report
    sta::report_path_ends [lrange $ends 0 9]
    sta::redirect_file_end
}

puts "corner mode   setup WNS    setup TNS   hold WNS     hold TNS  setup-F   hold-F"
puts $summary
puts "report $report"
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL negative slack in $mode at $corner"
    exit 1
}
puts "PASS $mode at $corner"
exit 0
