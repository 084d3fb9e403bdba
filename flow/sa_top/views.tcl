# Hand-off views of a routed level, one kind and corner per session

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]
set kind $::env(VIEW_KIND)

# Abstract
# Metal1 to TopMetal1 are closed over the whole outline, because signals
# route up to Metal5 and the TopMetal1 stripes cover the block. TopMetal2
# holds only the supply straps, which are the pins, so the chip can run its
# own TopMetal2 between them.
if {$kind eq "abstract"} {
    set file [file join $::env(VIEW_OUT) $design.lef]
    write_abstract_lef $file.raw
    set channel [open $file.raw]
    set text [read $channel]
    close $channel
    file delete $file.raw

    set obstruction_start [string first "  OBS\n" $text]
    set obstruction_end [string first "  END\n" $text $obstruction_start]
    if {$obstruction_start < 0 || $obstruction_end < 0} {
        error "$file: no obstructions in the abstract"
    }
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set outline [format "     RECT  0 0 %.3f %.3f ;" \
        [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    set closed "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        append closed "    LAYER $layer ;\n$outline\n"
    }
    set text [string range $text 0 [expr {$obstruction_start - 1}]]$closed[string range $text $obstruction_end end]

    foreach net {VDD VSS} {
        if {![regexp "PIN $net\n\[^\n\]*\n    USE (POWER|GROUND) ;\n    PORT\n      LAYER TopMetal2 ;" $text]} {
            error "$file: no TopMetal2 supply pin $net"
        }
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    exit 0
}

# Netlist
# Every cell with a signal pin is kept, antenna diodes too, so that the
# netlist matches the SPEF. ORFS's own netlist leaves out the diodes.
if {$kind eq "netlist"} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $::env(VIEW_OUT) $design.v]
    exit 0
}

# Parasitics of one corner
# The kit has one set of extraction rules. The slow and fast corners take the
# capacitance 12% above and below it, as sign-off's timing does, and keep its
# resistance.
set corner $::env(VIEW_CORNER)
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$kind eq "spef"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    write_spef [file join $::env(VIEW_OUT) ${design}_$corner.spef]
    exit 0
}

# Timing model of one corner
# Only this corner's Liberty is loaded, so the model takes this corner's
# delays and not the slowest of several. The ports get no driving cell,
# because the model would add its delay to every arc, and no derate, because
# the chip derates the model's arcs itself.
if {$kind ne "liberty"} {
    error "VIEW_KIND must be abstract, netlist, spef or liberty, not $kind"
}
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
set model_sdc [file tempfile model_sdc_name ${design}_$corner.sdc]
puts $model_sdc [join $constraints "\n"]
close $model_sdc

# The tree is built, so the clocks are propagated and the port budgets
# count from the mean arrival at this corner
set ::clock_tree_built 1
read_sdc $model_sdc_name
file delete $model_sdc_name
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set_clock_latency -source 0 [all_clocks]
set file [file join $::env(VIEW_OUT) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $file

# Supply pins
# The model lists VDD and VSS as signal inputs, which the chip would then see
# as unconnected logic pins. They become supply pins at the corner's voltage.
set channel [open $file]
set text [read $channel]
close $channel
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
set channel [open $file w]
puts -nonewline $channel $text
close $channel
