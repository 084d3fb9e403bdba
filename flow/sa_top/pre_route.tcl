# Before global routing of the top

# Clock nets lose the tree's non-default rule. With it, global routing kept
# restarting its overflow iterations, dropping the rule from one clock net at
# each restart (GRT-0273) across the tree's 1,659 nets.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rules removed from $cleared nets"

# Antenna diodes: beside the SRAMs' inputs first, then beside the gates that
# the tiles and SRAMs drive, whose script legalizes them all
source [file join [file dirname [file normalize [info script]]] sram_diodes.tcl]
set input_diodes [::yasawa::sram_input_diodes [ord::get_db_block] 0]
puts "SRAM diodes: $input_diodes beside SRAM inputs"
if {$input_diodes == 0} {
    error "no SRAM diode was inserted"
}
source [file join [file dirname [file normalize [info script]]] .. lib pin_diodes.tcl]
source [file join [file dirname [file normalize [info script]]] sram_regions.tcl]
source [file join [file dirname [file normalize [info script]]] route_layers.tcl]
global_route_layers

# A first pass keeps global-routing overflow (flow/sa_top/route.mk). ORFS
# passes -allow_congestion only to its first global_route call, and the
# incremental calls after repair then stop on the same overflow (GRT-0116), so
# every call gets the flag here.
if {[info commands ::yasawa_global_route] eq ""} {
    rename ::global_route ::yasawa_global_route
    proc ::global_route {args} {
        if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::yasawa_global_route {*}$args]
    }
}
