# sa_top post-route timing and electrical ECO on the routed database
# It repairs slew, capacitance, fanout, hold and setup by adding, resizing
# and moving cells, legalizes them and reroutes the nets whose pins changed;
# it is not a metal-only ECO, which would change only wires and use cells
# already in the layout.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(ECO_SOURCE_ODB)

set ::clock_tree_built 1
source $::env(SA_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] sram_regions.tcl]

# Figures before and after
# Endpoints, slack and electrical misses are counted from the tool's own
# violator reports, which are kept beside the log. A fanout report leaves the
# slack column blank where the fanout is one over the limit (a line such as
# "place22407/X  8  9  (VIOLATED)"): such a line counts, with no slack.
proc count_violators {report} {
    set count 0
    set worst 0.0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {![regexp {\(VIOLATED\)\s*$} $line]} continue
        incr count
        if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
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
            if {$kind eq "fanout"} {
                set gates_over [llength [fanout_pins_over $report 1]]
                puts [format "ECO %s %s %s: %d pins, %d with antenna diodes left out" \
                    $stage $kind $corner $count $gates_over]
            } else {
                puts [format "ECO %s %s %s: %d pins" $stage $kind $corner $count]
            }
        }
    }
    puts "ECO $stage antenna: [check_antennas -report_file $::env(REPORTS_DIR)/eco_${stage}_antenna.rpt] nets"
}

# Antenna diodes and the fanout limit
# The tools count each antenna diode on a net as a load, and sign-off does
# not. fanout_pins_over reads a fanout violator report and returns each
# driver pin with its net and the report's limit; with gates_only set, only
# the pins whose nets stay over the limit with the diodes left out.
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}
proc gate_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [is_diode [$iterm getInst]]} continue
        lappend loads $iterm
    }
    return $loads
}
proc output_ports {net} {
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
    }
    return $ports
}
proc fanout_pins_over {report gates_only} {
    set pins {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+(-[0-9]+\s+)?\(VIOLATED\)} $line -> name limit fanout]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            # A port drives the net: it counts as the report gives it
            lappend pins [list $name NULL $limit]
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gates [expr {[llength [gate_loads $net]] + [llength [output_ports $net]]}]
        if {$gates_only && $gates <= $limit} continue
        lappend pins [list $name $net $limit]
    }
    close $stream
    return $pins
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
# The source's SPEF (the base flow's, or the first pass's extraction) comes
# from the same rules. Extraction in this session
# would reorder every wire, and the detailed router misreads the reordered
# wires of untouched nets (DRT-1010 and half a million markers).
read_corner_spef $::env(ECO_SOURCE_SPEF)
report_eco_figures before

# Input pins over their slew limit on the routed wires, before the repair
# switches to placement estimates
set routed_slew_pins {}
set stream [open $::env(REPORTS_DIR)/eco_before_slew_slow.rpt]
while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+\s+)?\(VIOLATED\)} $line -> name]} {
        lappend routed_slew_pins $name
    }
}
close $stream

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

# Tile reset pins
# The tile's Liberty view times rst_n with a single setup figure taken with
# the port budget's sharp edge. Driven with a 0.41 ns edge on top-route-20,
# u_tile_r1_c1's reset read +0.194 ns through the view and -0.322 ns flat.
# The pins get the edge that the view assumes, from a buf_8 at each pin
# (flat +0.054 ns).
proc buffer_at_pin {pin master name} {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *$name* [[$driver getInst] getName]]} return
    lassign [$iterm getAvgXY] found x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    log_cmd insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${name}_net
}

foreach pin [get_pins u_tile_*/rst_n] {
    buffer_at_pin $pin sg13g2_buf_8 reset_edge
}

# Slew on routed wires
# The repair below judges slew on placement estimates. On top-route-21 an
# activation macro's address pin read 0.661 ns on its routed wire (limit
# 0.595) and 0.251 ns on the estimate, so the repair left it in both passes.
# Each input pin that the routed report lists gets a buf_4 beside it, whose
# own input allows 2.5 ns.
foreach name $routed_slew_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
    buffer_at_pin $pin sg13g2_buf_4 slew_edge
}

# Diodes out of the repair
# After the first pass's antenna repair, top-route-26's second pass found 26
# driver pins over the fanout limit of 8, none of them with the diodes left
# out. Its fanout repair split u_out_engine/net23528 (seven gates and five
# diodes over 700 um) into a buf_1 that drove four diodes alone and a buf_1
# in series with all seven gates; sign-off's worst setup path (upper_q to
# beat_q[84], +0.021 ns) ran through the latter at a 1.12 ns edge. The
# diodes of each net that is over the limit only with them leave it while
# the repair runs, and each returns to the net of the gate that it stood
# nearest to (a macro's gate by its pin, not by its origin), so that it
# protects the same gate. A diode whose gate the repair removed is removed
# too; the antenna repair below judges every net again.
set detached {}
set detached_nets 0
foreach entry [fanout_pins_over $::env(REPORTS_DIR)/eco_before_fanout_slow.rpt 0] {
    lassign $entry name net limit
    if {$net eq "NULL"} continue
    set gates [gate_loads $net]
    if {[llength $gates] + [llength [output_ports $net]] > $limit} continue
    if {[llength $gates] == 0} {
        error "ECO: $name drives only antenna diodes"
    }
    incr detached_nets
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![is_diode $diode]} continue
        lassign [$diode getLocation] x y
        set nearest {}
        set best 1e30
        foreach gate $gates {
            lassign [[$gate getInst] getLocation] gx gy
            if {[[[$gate getInst] getMaster] getType] eq "BLOCK"} {
                set pin [$gate getBBox]
                set gx [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set gy [expr {([$pin yMin] + [$pin yMax]) / 2}]
            }
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [list [[$gate getInst] getName] [[$gate getMTerm] getName]]
            }
        }
        lappend detached [list [$diode getName] [[$iterm getMTerm] getName] {*}$nearest]
        $iterm disconnect
    }
}
puts "ECO antenna diodes: [llength $detached] left $detached_nets nets for the repair"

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

# Estimates of the repaired nets
# The nets that the repair touches lose their extracted parasitics and are
# timed on placement estimates. On top-route-20's ECO database (eb1874f) the
# candidate's worst path (scan_q[1] to candidate_q[19]) read -0.37 ns on the
# routed wires at corner capacitance, +0.93 ns with every net estimated at
# the platform's signal wire RC and -0.76 ns at 1.5 times that RC: the
# ECO's repair had stopped at +0.086 ns. The slow corner's estimates here
# take 1.4 times the platform's figures (interpolated to the routed slack
# of that path, which lies beside the congested column at x = 2,016 um),
# so that a path that the repair touches is not judged better than it
# routes. The fast corner keeps the nominal figures, under the routed ones,
# which is the safe side for hold.
set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
set signal_rc [regexp -inline -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} [read $setrc]]
close $setrc
if {[llength $signal_rc] != 3} {
    error "ECO: no signal wire RC in the platform's setRC.tcl"
}
lassign $signal_rc line resistance capacitance
set_wire_rc -corner slow -signal -resistance [expr {1.4 * $resistance}] -capacitance [expr {1.4 * $capacitance}]

# Hold keeps 0.12 ns and setup 0.2 ns: top-route-20's ECO at 0.08 ns of
# hold margin left 0.02 ns of hold at two activation macros' data pins.
set ::env(HOLD_SLACK_MARGIN) 0.12
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper -setup

# Diodes back beside their gates
set returned 0
set removed 0
foreach entry $detached {
    lassign $entry diode_name diode_pin gate_name gate_pin
    set diode [$block findInst $diode_name]
    set gate [$block findInst $gate_name]
    if {$diode eq "NULL"} {
        error "ECO: antenna diode $diode_name lost during the repair"
    }
    if {$gate eq "NULL" || [[$gate findITerm $gate_pin] getNet] eq "NULL"} {
        odb::dbInst_destroy $diode
        incr removed
        continue
    }
    [$diode findITerm $diode_pin] connect [[$gate findITerm $gate_pin] getNet]
    incr returned
}
puts "ECO antenna diodes: $returned returned beside their gates, $removed removed with their gates"

# Antenna margin
# The GDS's antenna ratios, read with a driver or diode counted only from the
# metal that joins it (make checks-antenna), lie up to 2% above the
# cumulative ratios that check_antennas computes from the routed wires:
# top-route-34's three nets over the limit in its GDS, at 201.3, 201.3 and
# 203.1 on Metal3, read 198.8 to 199.3 in check_antennas and passed it. The
# repair's -ratio_margin does not reach them: on that database it found no
# net at a margin of 10 nor of 50, while 52 nets lay between 180 and 200.
# For the repair below and the rounds after routing, every layer's
# cumulative area ratio limit is therefore 10% lower in this session; the
# database is written with the technology's own limits, restored ahead of
# the fill.
set ::antenna_car_scale 0.9
set ::antenna_car_limits [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {$rule eq "NULL" || [$rule getCAR] <= 0} continue
    dict set ::antenna_car_limits [$layer getName] [$rule getCAR]
    $rule setCAR [expr {$::antenna_car_scale * [$rule getCAR]}]
}
if {[dict size $::antenna_car_limits] == 0} {
    error "ECO: the technology has no cumulative antenna ratio limit to tighten"
}
puts "ECO antenna margin: cumulative ratio limits at $::antenna_car_scale of the technology's on\
    [dict keys $::antenna_car_limits]"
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
    set driver [[$block findNet [lindex $nets 0]] getFirstOutput]
    if {$driver ne "NULL" && [string match *removal_delay* [[$driver getInst] getName]]} {
        puts "$sync: removal delay in place from the first pass"
        continue
    }
    log_cmd insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
        -buffer_name removal_delay -net_name removal_net
}

# SRAM pins behind a new buffer
# A hold or slew buffer that the repair put ahead of an SRAM pin leaves that
# pin's diode on the driver's net (flow/sa_top/sram_diodes.tcl).
source [file join [file dirname [file normalize [info script]]] sram_diodes.tcl]
puts "ECO SRAM diodes: [::yasawa::sram_input_diodes $block 1] added beside SRAM inputs that had none within 100 um"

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
# partial-sum band changed little after its fifth. A pass that changed no
# net leaves the wires as they are, and takes the markers that the first
# pass left (ECO_SOURCE_DRC) into the rounds below.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
if {[llength $changed]} {
    log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    log_cmd detailed_route -output_drc $drc_report -droute_end_iter 5 -verbose 1
} elseif {[info exists ::env(ECO_SOURCE_DRC)] && [file exists $::env(ECO_SOURCE_DRC)]} {
    file copy $::env(ECO_SOURCE_DRC) $drc_report
}

# Antennas and markers of the new wires
# The diode repair above reads the wires from before the ECO, so that the
# nets that the ECO routes afresh went unchecked: top-route-9's ECO left 13
# nets over the ratio, and the release run's ECO, after one round, 2 (240.7
# and 219.9 on Metal3, at most 200). Up to five rounds run while any net is
# over the ratio (at the lowered limits of the antenna margin above) or any
# routing marker is left (top-route-20: 29, 13, 5 and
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
# within 4 um routed again, the route ended with no marker. The marked nets
# are routed again too: at a65e870 a net whose cells had moved clear of a
# via stack still had a short there after that round's route, and no later
# round routed it again, since neither its pins nor its new neighbourhood
# brought it back.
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

# The marked signal nets themselves, whose cells may have moved away
proc marked_nets {block report} {
    set names {}
    if {![file exists $report]} { return $names }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {![regexp {srcs:} $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name in {VDD VSS}} continue
            if {[$block findNet $name] eq "NULL"} { set name [string map {\\ {}} $name] }
            if {[$block findNet $name] ne "NULL"} { lappend names $name }
        }
    }
    close $stream
    return [lsort -unique $names]
}

# Every signal net with a pin on a cell within 4 um of a marker. A macro is
# no such cell: its outline holds a marker where a net crosses it, and its
# pins' nets are not near the marker.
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
        if {[[$inst getMaster] isBlock]} continue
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

# Cells under a rail's via stack
# Each rail has a via stack under every TopMetal1 stripe, which blocks
# Metal2 to Metal5 over the stripe's 5 um. A net between cells on the two
# sides of such a rail kept its short to the rail through four rounds of
# top-route-20's ECO at eb1874f, its neighbours routed again each time.
# The net's cells that lie under the stripe move just clear of it, and only
# they are legalized, with the stripe's two rows at that rail blocked
# meanwhile (without the blockage the legalizer put one back).
proc rail_markers {report} {
    set markers {}
    if {![file exists $report]} { return $markers }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {srcs:} $line]} {
            set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set rails [lsearch -all -inline -regexp $names {^(VDD|VSS)$}]
            set signals [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
            if {[llength $rails] == 1 && [llength $signals]} {
                lappend markers [list [lindex $rails 0] $signals [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            }
        }
    }
    close $stream
    return $markers
}

proc stripe_span {block rail x} {
    set units [$block getDbUnitsPerMicron]
    set point [expr {round($x * $units)}]
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box xMin] <= $point && [$box xMax] >= $point} {
                return [list [$box xMin] [$box xMax]]
            }
        }
    }
    return {}
}

proc clear_rail_stacks {block report} {
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set units [$block getDbUnitsPerMicron]
    set moved {}
    set blockages {}
    foreach marker [rail_markers $report] {
        lassign $marker rail signals x y
        set span [stripe_span $block $rail $x]
        if {![llength $span]} continue
        lassign $span left right
        set rail_y [expr {round($y * $units)}]
        set row [[lindex [$block getRows] 0] getBBox]
        set height [expr {[$row yMax] - [$row yMin]}]
        lappend blockages [odb::dbBlockage_create $block $left [expr {$rail_y - $height}] \
            $right [expr {$rail_y + $height}]]
        foreach name $signals {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
                set bounds [$inst getBBox]
                if {[$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
                set width [expr {[$bounds xMax] - [$bounds xMin]}]
                if {[$bounds xMin] + $width / 2 - $left < $right - [$bounds xMin] - $width / 2} {
                    set target [expr {$left - $width - $step}]
                } else {
                    set target [expr {$right + $step}]
                }
                $inst setLocation [expr {$target / $step * $step}] [$bounds yMin]
                lappend moved $inst
            }
        }
    }
    set moved [lsort -unique $moved]
    if {[llength $moved]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        log_cmd detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    return [llength $moved]
}

set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_routed_antenna_$round.rpt]
    set markers [marker_boxes $drc_report]
    puts "ECO round $round: $violations nets over the antenna ratio, [llength $markers] markers"
    if {$violations == 0 && [llength $markers] == 0} break

    set signatures [net_signatures $block]
    puts "ECO round $round: [clear_rail_stacks $block $drc_report] cells moved clear of a rail's via stack"
    if {$violations > 0} {
        log_cmd repair_antennas -diode_only -ratio_margin 10
    }
    set changed [lsort -unique [concat [changed_nets $block $signatures] [marker_nets $block $markers] \
        [marked_nets $block $drc_report]]]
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

# The technology's own limits again, and the count against them
set tech [[ord::get_db] getTech]
dict for {name limit} $::antenna_car_limits {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $limit
}
puts "ECO routed antenna at the technology's limits:\
    [check_antennas -report_file $::env(REPORTS_DIR)/eco_routed_antenna_limits.rpt] nets over the ratio"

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
