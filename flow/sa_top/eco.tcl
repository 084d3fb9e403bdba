# sa_top metal-only ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(ECO_SOURCE_ODB)

set ::clock_tree_built 1
source $::env(SA_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Figures before and after
# Endpoints, slack and electrical misses are counted from the tool's own
# violator reports, which are kept beside the log.
proc count_violators {report} {
    set count 0
    set worst 0.0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
            incr count
            set worst [expr {min($worst, $slack)}]
        }
    }
    close $stream
    return [list $count $worst]
}

proc report_eco_figures {stage} {
    foreach corner $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            set report $::env(REPORTS_DIR)/eco_${stage}_${check}_${corner}.rpt
            report_checks -path_delay $delay -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0 -format end > $report
            lassign [count_violators $report] count worst
            puts [format "ECO %s %s %s: worst %.3f ns, %d endpoints" $stage $check $corner $worst $count]
        }
        foreach kind {slew capacitance fanout} {
            set report $::env(REPORTS_DIR)/eco_${stage}_${kind}_${corner}.rpt
            report_check_types -scenes $corner -max_$kind -violators > $report
            lassign [count_violators $report] count worst
            puts [format "ECO %s %s %s: %d pins" $stage $kind $corner $count]
        }
    }
    puts "ECO $stage antenna: [check_antennas -report_file $::env(REPORTS_DIR)/eco_${stage}_antenna.rpt] nets"
}

# Net snapshots
# A net whose pins, cells or cell positions changed loses its wires, so that
# the router connects it afresh. Every other wire stays as routed.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Corner parasitics
# The platform's extraction rules describe one nominal corner. Sign-off reads
# the slow corner at 1.12 times their capacitance and the fast corner at
# 0.88 times. Read at nominal, top-route-18's ECO met setup from
# u_selftest/st_busy to u_col_map/col_enable[8] at +0.077 ns, where
# sign-off read -0.423 ns: weak gates drive 0.1 pF wires there, and the
# delay follows the capacitance. Each corner reads a copy scaled as sign-off
# scales it.
set ::capacitance_scale [dict create slow 1.12 fast 0.88]
set ::spef_scale [file join [file dirname [file normalize [info script]]] .. lib spef_scale.py]
proc read_corner_spef {spef} {
    foreach corner $::env(CORNERS) {
        if {![dict exists $::capacitance_scale $corner]} {
            error "ECO: no capacitance scale for corner $corner"
        }
        set scaled [file join $::env(OBJECTS_DIR) [file rootname [file tail $spef]]_$corner.spef]
        exec python3 $::spef_scale [dict get $::capacitance_scale $corner] $spef $scaled >@ stdout
        log_cmd read_spef -corner $corner $scaled
    }
}

# Before
# The base flow's SPEF comes from the same rules. Extraction in this session
# would reorder every wire, and the detailed router misreads the reordered
# wires of untouched nets (DRT-1010 and half a million markers).
read_corner_spef [file join [file dirname $::env(ECO_SOURCE_ODB)] 6_final.spef]
report_eco_figures before

# Repair
# Nets that the repair touches get placement parasitics, and all others keep
# their extracted ones. The repair runs outside an incremental global route:
# the global router skips every net that has wires, so the first repaired
# net that still has them stops it (GRT-0703). The changed nets lose their
# wires after legalization instead, and a plain global route then routes
# exactly those.
log_cmd remove_fillers
est::set_parasitics_src placement
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set signatures [net_signatures $block]

source [file join [file dirname [file normalize [info script]]] clock_eco.tcl]
source $::env(SA_TOP_SDC)

# Electrical margins
# Sign-off extracts the slow corner at maximum RC and reads slews and loads
# above the flow's nominal figures: after top-route-9's ECO it found 33
# capacitance misses that the ECO's own figures did not show. The repair
# here repairs on placement estimates, which miss the routed detours: with
# the base flow's margins (30% slew, 20% capacitance) top-route-18's ECO left
# two MISR signature outputs over 300 fF by its own extraction, and
# sign-off read 335.8 fF. The ECO keeps 40% from both limits.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 40

# Footprints and margins
# The platform restricts repair to cells of the same footprint. In
# top-route-20's ECO that left buf_1 repeaters driving eight loads on the
# vote's paths after only 8 gates were resized (-0.218 ns at the repair's
# own margin). Legalization below moves resized cells, so any size may be
# taken here.
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_design_helper

# Hold keeps 0.12 ns and setup 0.3 ns. The nets that the repair touches are
# timed on placement estimates: in top-route-20's ECO the routed wires took
# 0.36 ns more on the candidate's path (-0.43 ns after routing) and left
# 0.02 ns of hold at two activation macros' data pins, against 0.15 ns and
# 0.08 ns of margin. The release run's ECO read -0.450 ns on the vote where
# sign-off read -0.914 ns.
set ::env(HOLD_SLACK_MARGIN) 0.12
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper -setup
log_cmd repair_antennas -diode_only -ratio_margin 10

# Reset synchronizers' removal
# In shift mode the reset ports are timed as data, at a minimum delay of 0
# from the mean clock arrival, and each synchronizer's flops take their reset
# pin straight from the port. Clocked about 0.2 ns after the mean on a leaf of
# their own, the configuration synchronizer missed removal by 0.040 ns at the
# fast corner in top-route-9. The flow's constraints leave reset hold
# unchecked, so no repair sees it: a delay cell between the port's net and
# each synchronizer's reset pins gives the margin (recovery has the 40 ns
# shift period and the 7.2 ns reset bound of the functional mode).
foreach sync {u_rst_sync u_cfg_rst_sync} {
    set pins {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match "$sync/*" [$inst getName]]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend pins [get_pins "[$inst getName]/RESET_B"]
        lappend nets [[$iterm getNet] getName]
    }
    if {[llength $pins] == 0 || [llength [lsort -unique $nets]] != 1} {
        error "$sync: expected reset pins on one net, found [llength $pins] on [lsort -unique $nets]"
    }
    log_cmd insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
        -buffer_name removal_delay -net_name removal_net
}

# Legalization
# Cells that the repair left alone are LOCKED while the placer runs, so that
# only new and resized cells move, and are PLACED again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location status
    if {$status ne "PLACED"} continue
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "ECO cells locked: [llength $locked]"
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route
proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc changed_nets {block signatures} {
    set names {}
    dict for {name pins} [net_signatures $block] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} continue
        lappend names $name
    }
    return $names
}

set changed [changed_nets $block $signatures]
destroy_wires $block $changed
puts "ECO nets to route: [llength $changed]"

# Routing
# Five iterations bound the run time. The base route's markers in the
# partial-sum band changed little after its fifth.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
log_cmd detailed_route -output_drc $drc_report -droute_end_iter 5 -verbose 1

# Antennas and markers of the new wires
# The diode repair above reads the wires from before the ECO, so that the
# nets that the ECO routes afresh went unchecked: top-route-9's ECO left 13
# nets over the ratio, and the release run's ECO, after one round, 2 (240.7
# and 219.9 on Metal3, at most 200). Up to five rounds run while any net is
# over the ratio or any routing marker is left (top-route-20: 29, 13, 5 and
# 1 nets over the ratio after rounds 0 to 3). Each round adds diodes, then
# routes the nets whose pins or cells changed, as the repair above does. The
# repair's own reroute is not used: on top-route-20's database the detailed
# route after it stopped in its third iteration (vector<bool>::_M_fill_insert,
# at 8 and at 6 threads alike). The repair also moves a few placed cells to
# make room for its diodes, whose nets the signatures catch.
#
# A marker is routed again with every net on the cells around it. In
# top-route-20's ECO two nets that cross a rail under a TopMetal1 stripe,
# where the rail's via stack blocks Metal2 to Metal5 over 5 um, kept their
# shorts through three rounds of routing those nets alone; with the 87 nets
# within 4 um routed again, the route ended with no marker.
proc marker_boxes {report} {
    set boxes {}
    set signal 0
    if {![file exists $report]} { return $boxes }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {srcs:} $line]} {
            set signal 0
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                if {$name ni {VDD VSS}} { set signal 1 }
            }
        } elseif {$signal && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line \
                -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $stream
    return $boxes
}

# Every signal net with a pin on a cell within 4 um of a marker
proc marker_nets {block boxes} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {4 * $units}]
    set areas [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
            [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]
    }]
    set names {}
    foreach inst [$block getInsts] {
        set bounds [$inst getBBox]
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$bounds xMin] > $x1 || [$bounds xMax] < $x0 || [$bounds yMin] > $y1 || [$bounds yMax] < $y0} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_routed_antenna_$round.rpt]
    set markers [marker_boxes $drc_report]
    puts "ECO round $round: $violations nets over the antenna ratio, [llength $markers] markers"
    if {$violations == 0 && [llength $markers] == 0} break

    set signatures [net_signatures $block]
    if {$violations > 0} {
        log_cmd repair_antennas -diode_only -ratio_margin 10
    }
    set changed [lsort -unique [concat [changed_nets $block $signatures] [marker_nets $block $markers]]]
    destroy_wires $block $changed
    puts "ECO round $round nets to route: [llength $changed]"

    log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
    file delete -force $drc_report
    log_cmd detailed_route -output_drc $drc_report -droute_end_iter 5 -verbose 1
}
if {$round > $rounds} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_routed_antenna_final.rpt]
    puts "ECO after $rounds rounds: $violations nets over the antenna ratio,\
        [llength [marker_boxes $drc_report]] markers"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# After
# Extracted afresh and scaled to each corner as above
set spef $::env(OBJECTS_DIR)/eco_after.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
read_corner_spef $spef
report_eco_figures after
