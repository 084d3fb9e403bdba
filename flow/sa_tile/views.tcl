# Abstract and timing views of the tile for the top
# VIEW_ODB database, VIEW_OUT output folder, VIEW_KIND abstract or a corner
# name, VIEW_LIBS that corner's Liberty, VIEW_SDC the functional constraints,
# VIEW_RULES the extraction rules.

read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# Abstract
# Metal1 to Metal3 are closed over the whole outline. Metal4 keeps its real
# shapes, the tile's few Metal4 wires and its supply stripes, because the
# top's global router blocks the layer above a closed layer too: a closed
# Metal4 would also take Metal5 away over all six tiles. Metal5 holds only the
# supply straps, which stay as pins, so that the top's signals can pass
# between them.
if {$::env(VIEW_KIND) eq "abstract"} {
    set file [file join $::env(VIEW_OUT) $design.lef]
    write_abstract_lef $file.raw
    set channel [open $file.raw]
    set text [read $channel]
    close $channel
    set obstruction_start [string first "  OBS\n" $text]
    set obstruction_end [string first "  END\n" $text $obstruction_start]
    set obstructions [string range $text $obstruction_start [expr {$obstruction_end - 1}]]
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "     RECT  0 0 %.3f %.3f ;" \
        [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    set closed "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3} {
        append closed "    LAYER $layer ;\n$outline\n"
    }
    if {![regexp {    LAYER Metal4 ;\n(     RECT [^\n]*\n)+} $obstructions metal4]} {
        error "$file: no Metal4 shapes in the abstract"
    }
    append closed $metal4
    set text [string range $text 0 [expr {$obstruction_start - 1}]]$closed[string range $text $obstruction_end end]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    file delete $file.raw
    exit 0
}

# Timing model of one corner
# Only this corner's Liberty is loaded: with several, every view would take
# the slow corner's clock-to-output. The ports get no driving cell, because
# the model would add its delay to every arc, and no derate, because the
# top derates the model's arcs itself.
# Input edge
# The top drives each data input through its own wire, so the arcs are taken
# at a stated edge rather than a sharp one: the late arcs at input_slew, the
# early arcs at a sharp edge (a slower edge only delays the data, which helps
# hold). The same figure becomes each data pin's max_transition in the view,
# so that the top's repair and sign-off hold every tile pin to the edge that
# its arcs assume. The figure is derived in the specification, "Floorplan and
# clocking", section "Tile".
set input_slew 0.4
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
set source [open $::env(VIEW_SDC)]
set constraints {}
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
    lappend constraints $line
}
close $source
set corner $::env(VIEW_KIND)
set view_sdc [file join $::env(VIEW_OUT) ${design}_$corner.sdc]
set channel [open $view_sdc w]
puts $channel [join $constraints "\n"]
close $channel

# From the tree onwards the clock is propagated and the port budgets follow
# the tree's mean arrival
set built [regexp {^[4-6]_} [file tail $::env(VIEW_ODB)]]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$built} {
    set_propagated_clock [all_clocks]
}
# Checks as sign-off times them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ni [concat $clock_sources VDD VSS]} {
        lappend data_inputs $port
    }
}
if {[llength $data_inputs] == 0} {
    error "no data inputs found for the input edge"
}
set_input_transition -max $input_slew $data_inputs
set_input_transition -min 0 $data_inputs

# Parasitics
# A routed tile is extracted in this session as sign-off extracts it: the
# kit's rules, the cut resistances of the technology LEF, and the corner's
# capacitance at 1.12 (slow) or 0.88 (fast) times the rules' nominal figure.
# The routed flow's own SPEF holds the nominal figure at every corner, and a
# slow view made from it was 71 ps optimistic for recovery at rst_n against
# flat timing (a reset net's edge of 1.29 ns where sign-off's parasitics give
# 1.41 ns, and a recovery time 64 ps shorter). Before routing the placement
# estimate stands in.
if {$built && [regexp {^[56]_} [file tail $::env(VIEW_ODB)]]} {
    set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    set spef_channel [file tempfile spef ${design}_$corner.spef]
    close $spef_channel
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# The model must not carry the clock's source latency
set_clock_latency -source 0 [all_clocks]
set file [file join $::env(VIEW_OUT) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $file

# Checks with on-chip variation
# The top derates the model's delay arcs, but not its setup and hold arcs,
# which stand for the tile's own data and clock paths, and write_timing_model
# ignores derates. Each data input's check arcs therefore grow by what the
# tile's derates take from its worst slack, timed from a plain input delay
# so that no reference register's arrival is derated too. Without this the
# views were up to 0.23 ns optimistic against flat timing at the slow corner.
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        dict set slacks [get_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}
set plain_slacks [port_slacks $data_inputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set derated_slacks [port_slacks $data_inputs]
set check_growth {}
dict for {name plain} $plain_slacks {
    set growth {}
    foreach before $plain after [dict get $derated_slacks $name] {
        if {[string is double -strict $before] && [string is double -strict $after]
            && abs($before) < 1e6 && abs($after) < 1e6} {
            lappend growth [expr {max(0.0, $before - $after)}]
        } else {
            lappend growth 0.0
        }
    }
    dict set check_growth $name $growth
}

set channel [open $file]
set text [read $channel]
close $channel

# Each pin's setup arcs grow by its late loss and its hold arcs by its early one
proc timing_groups {text} {
    set groups {}
    set at 0
    while {[set start [string first "timing() \{" $text $at]] >= 0} {
        set depth 0
        for {set end $start} {$end < [string length $text]} {incr end} {
            set character [string index $text $end]
            if {$character eq "\{"} { incr depth }
            if {$character eq "\}"} {
                incr depth -1
                if {$depth == 0} break
            }
        }
        lappend groups [list $start $end]
        set at $end
    }
    return $groups
}

set grown 0
foreach group [lreverse [timing_groups $text]] {
    lassign $group start end
    set body [string range $text $start $end]
    if {![regexp {timing_type : (setup|hold)_[a-z]+;} $body -> type]} continue
    set pin_at [string last "pin(\"" $text $start]
    if {$pin_at < 0 || ![regexp -start $pin_at {pin\("([^"]+)"\)} $text -> name]} {
        error "$file: a $type arc outside a pin"
    }
    if {![dict exists $check_growth $name]} continue
    set amount [lindex [dict get $check_growth $name] [expr {$type eq "setup" ? 0 : 1}]]
    set updated ""
    while {[regexp -indices {values\("([-0-9.]+)"\)} $body match value]} {
        append updated [string range $body 0 [expr {[lindex $value 0] - 1}]]
        append updated [format %.5f [expr {[string range $body {*}$value] + $amount}]]
        set body [string range $body [expr {[lindex $value 1] + 1}] end]
    }
    append updated $body
    set text [string replace $text $start $end $updated]
    incr grown
}
if {$grown == 0} {
    error "$file: no setup or hold arc of a data input"
}

# Supply pins
# The model lists VDD and VSS as signal inputs, which the top would then see
# as unconnected logic pins. They become supply pins at the corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    error "$file: no nominal voltage"
}
set text [regsub {(\n\s*nom_voltage[^\n]*)} $text \
    "\\1\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);"]
foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}"
    if {![regsub $pattern $text "pg_pin(\"$pin\") {\n      pg_type : $type;\n      voltage_name : $pin;\n    }" text]} {
        error "$file: no $pin pin in the model"
    }
}

# Input pin limits
# Each data input (every input pin or bus that is not the clock) gets the
# edge of its arcs as its max_transition.
set limited 0
set limited_text ""
set rest $text
while {[regexp -indices {direction : input;\n(\s*)} $rest match indent]} {
    set stop [lindex $match 1]
    set next [string range $rest [expr {$stop + 1}] [expr {$stop + 20}]]
    append limited_text [string range $rest 0 $stop]
    if {![string match "clock : true;*" $next]} {
        append limited_text "max_transition : $input_slew;\n[string range $rest {*}$indent]"
        incr limited
    }
    set rest [string range $rest [expr {$stop + 1}] end]
}
append limited_text $rest
if {$limited == 0} {
    error "$file: no data input pin for max_transition"
}
set text $limited_text

# Clock insertion
# Before the tree the model's clock tree path is the delay of unbuffered
# gated clock nets (several ns). The top subtracts it even from an ideal
# clock, so it is dropped until the view comes from a database with a tree.
if {!$built} {
    foreach group [lreverse [timing_groups $text]] {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} [string range $text {*}$group]]} {
            set text [string replace $text {*}$group]
        }
    }
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
