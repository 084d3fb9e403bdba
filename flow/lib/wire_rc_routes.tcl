# Routed and global-routed wires of the signal and clock nets
# WIRE_RC_ODB routed database, WIRE_RC_OUT output folder

set out $::env(WIRE_RC_OUT)
file mkdir $out
read_db $::env(WIRE_RC_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Routed wires
# A path adds its Manhattan length to its layer, and a via counts its cuts on
# the cut layer above its lower metal. Supplies are left out.
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_above {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set cuts {Via1 Via2 Via3 Via4}
set via_cuts [dict create]
proc via_figures {via} {
    global via_cuts cut_above
    set name [$via getName]
    if {![dict exists $via_cuts $name]} {
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set count 0
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} { incr count }
        }
        dict set via_cuts $name [list [dict get $cut_above $bottom] $count $bottom $top]
    }
    return [dict get $via_cuts $name]
}

set table [open $out/routes.tsv w]
puts $table [join [concat net type pins driver hpwl $metals $cuts] \t]
set routed_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Pins and their box
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
        if {[$bterm getIoType] eq "INPUT"} { set driver port }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set hpwl 0.0
    if {[llength $xs]} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
    }

    # Wire walk
    set length [dict create]
    foreach layer [concat $metals $cuts] { dict set length $layer 0 }
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                lassign $last x0 y0
                dict incr length $layer [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign [via_figures $via] cut count bottom top
            dict incr length $cut $count
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }

    set row [list [$net getName] [$net getSigType] $pins [expr {$driver eq "" ? "none" : $driver}] [format %.3f $hpwl]]
    foreach layer $metals { lappend row [format %.3f [expr {[dict get $length $layer] / $units}]] }
    foreach layer $cuts { lappend row [dict get $length $layer] }
    puts $table [join $row \t]
    lappend routed_nets $net
}
close $table
puts "routed nets: [llength $routed_nets]"
puts "vias: $via_cuts"

# The tool's own per-layer lengths, as a check on the walk
proc write_lengths {nets global file} {
    grt::create_wl_report_file $file 1
    foreach net $nets {
        grt::report_net_wire_length $net $global [expr {!$global}] 1 $file
    }
}
write_lengths $routed_nets 0 $out/routed_lengths.csv

# Global route of the same placement
# Every wire goes, and the nets are routed again as the top's global route
# stage routes them: its layer adjustments, no Metal2 to Metal4 capacity over
# the SRAMs away from their pins, ten congestion iterations. The tile keeps
# its own global route database instead (WIRE_RC_GLOBAL_ROUTE=0).
if {[info exists ::env(WIRE_RC_GLOBAL_ROUTE)] && !$::env(WIRE_RC_GLOBAL_ROUTE)} {
    exit 0
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set flow [file normalize [file join [file dirname [info script]] .. sa_top]]
source $flow/fastroute.tcl
source $flow/sram_regions.tcl
pin_access
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
write_lengths $routed_nets 1 $out/global_lengths.csv
write_db $out/global_route.odb
