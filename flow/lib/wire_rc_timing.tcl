# Slews and delays at the loads of chosen nets, slow corner
# WIRE_RC_ODB database, WIRE_RC_SDC constraints, WIRE_RC_LIBS slow Liberty,
# WIRE_RC_SETTINGS wire RC settings, WIRE_RC_PARASITICS a SPEF file or
# placement or global_routing, WIRE_RC_NETS file of net names,
# WIRE_RC_OUT output prefix

define_corners slow
foreach library $::env(WIRE_RC_LIBS) {
    read_liberty -corner slow $library
}
read_db $::env(WIRE_RC_ODB)
read_sdc $::env(WIRE_RC_SDC)
set_propagated_clock [all_clocks]
source $::env(WIRE_RC_SETTINGS)

# Parasitics
# Sign-off's SPEF names the hierarchy with its own divider.
set parasitics $::env(WIRE_RC_PARASITICS)
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics -spef_file $::env(WIRE_RC_OUT).spef
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /
}
report_worst_slack -max

# Worst arrival and slew of a pin, and the pin before it on the worst path
# (a path lists its pins from the end back to the start)
proc pin_timing {pin} {
    set arrival -1.0
    set slew -1.0
    set previous NULL
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
            if {$path eq "NULL"} continue
            set time [$path arrival]
            if {$time > $arrival} {
                set arrival $time
                set pins [$path pins]
                set previous [expr {[llength $pins] > 1 ? [lindex $pins 1] : "NULL"}]
            }
            set slew [expr {max($slew, [sta::Vertex_slew $vertex $transition max])}]
        }
    }
    return [list [expr {$arrival * 1e9}] [expr {$slew * 1e9}] $previous]
}

set table [open $::env(WIRE_RC_OUT).tsv w]
puts $table [join {pin net slew arrival wire_delay stage_delay} \t]
set stream [open $::env(WIRE_RC_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        puts "no net $name"
        continue
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    lassign [pin_timing $driver] driver_arrival driver_slew previous
    if {$driver_arrival < 0} continue

    # The stage starts at the input of the driving cell on the worst path
    set input_arrival -1.0
    if {$previous ne "NULL" && ![$driver is_top_level_port]} {
        lassign [pin_timing $previous] input_arrival
    }

    foreach load [sta::net_load_pins $net] {
        if {![$load is_top_level_port] && [string match sg13g2_antenna* [get_property [$load instance] ref_name]]} continue
        lassign [pin_timing $load] arrival slew
        if {$arrival < 0} continue
        set stage_delay [expr {$input_arrival < 0 ? "none" : [format %.4f [expr {$arrival - $input_arrival}]]}]
        puts $table [join [list [get_full_name $load] $name [format %.4f $slew] [format %.4f $arrival] \
            [format %.4f [expr {$arrival - $driver_arrival}]] $stage_delay] \t]
    }
}
close $table

# Setup slack of every endpoint within 3 ns, and the delay of its data
# path from the launching clock pin, which leaves out the tree's own estimate
set table [open $::env(WIRE_RC_OUT)_endpoints.tsv w]
puts $table [join {endpoint slack data_delay} \t]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 3.0] {
    set data_delay [expr {[$path data_arrival_time] - [$path source_clk_latency]}]
    puts $table [join [list [get_full_name [$path pin]] [format %.4f [expr {[$path slack] * 1e9}]] \
        [format %.4f [expr {$data_delay * 1e9}]]] \t]
}
close $table
