# Hand-off SDC of one mode, resolved on the final database at one corner

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
read_spef $spef

# Mode constraints as sign-off reads them
# The tree is built, so the port budgets take a reference register at this
# corner. The SPEF is read again afterwards, because a set_load given after
# the first arrivals does not reach the nets' reduced models otherwise.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
sta::worst_slack_cmd max

set written [file tempfile written_name $design.sdc]
close $written
write_sdc -map_hpins -no_timestamp -digits 4 $written_name
set channel [open $written_name]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $written_name

# Reference pins
# A port delay with -reference_pin counts from the clock's arrival at that
# register: the late arrival for -max and the early one for -min. The
# arrival is added here, so the budget counts from the clock's edge at the
# port. Chip tools then need neither the helper that chose the register nor
# the name of one of its flops.
proc reference_arrival {pin_name clock_name side} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set clock [sta::find_clock $clock_name]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} {
            continue
        }
        lappend found [expr {[$path arrival] - [$clock time rise]}]
    }
    $paths finish
    if {![llength $found]} {
        error "$pin_name: no propagated rise of $clock_name"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

set port_delay {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved {}
set references {}
foreach line $lines {
    if {![regexp $port_delay $line -> command value clock options pin ports]} {
        lappend resolved $line
        continue
    }
    if {"-clock_fall" in [split $options]} {
        error "a reference pin on the falling clock edge is not resolved: $line"
    }
    set sides [lmap side {min max} { if {"-$side" in [split $options]} { set side } else continue }]
    if {![llength $sides]} {
        set sides {min max}
        set options "-min $options"
    }
    foreach side $sides {
        set arrival [reference_arrival $pin $clock $side]
        dict set references [list $clock $side $corner $pin] $arrival
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set options [regsub -- {-(min|max) } $options "-$side "]
        lappend resolved [format "%s %.4f -clock \[get_clocks \{%s\}\] %s%s" \
            $command [expr {$value + $sign * $arrival}] $clock $options $ports]
    }
}
if {[llength [lsearch -all -regexp $resolved {get_pins|-reference_pin}]]} {
    error "pin references left after resolving the port delays"
}

# Budgets of both corners
# One file serves setup at the slow corner and hold at the fast one. The
# session at the slow corner writes its resolved constraints first. The one
# at the fast corner, given that file as HANDOFF_MAX_FROM, keeps its own
# -min delays and takes the -max delays from it. Every arrival of both
# sessions goes into the header, so that a delay can be moved to the other
# corner by hand.
set notes [lmap {key arrival} $references {
    format "# %-8s -%-4s %-5s %8.4f  %s" {*}[lrange $key 0 2] $arrival [lindex $key 3]
}]
if {![info exists ::env(HANDOFF_MAX_FROM)]} {
    set channel [open $::env(HANDOFF_OUT) w]
    puts $channel [join [concat $notes $resolved] \n]
    close $channel
    exit 0
}

set channel [open $::env(HANDOFF_MAX_FROM)]
set late [split [string trimright [read $channel] \n] \n]
close $channel
set note {^# \S+ +-(min|max) }
set notes [concat [lsearch -all -inline -regexp $late $note] $notes]
set late [lsearch -all -inline -regexp -not $late $note]

set merged {}
set value {^(set_(?:input|output)_delay) \S+ }
foreach line $resolved other $late {
    if {[regsub $value $line {\1 }] ne [regsub $value $other {\1 }]} {
        error "the slow and fast corners differ at: $line"
    }
    if {[regexp {^set_(input|output)_delay .* -max } $line]} {
        lappend merged $other
    } else {
        lappend merged $line
    }
}

# Units and analysis
# write_sdc gives neither. The values are in the kit's units, and the derates
# assume on-chip variation, as sign-off's timing does.
set mode [lindex [split [file tail $::env(HANDOFF_SDC)] .] end-1]
set text [list \
    "# $design, $mode mode, on the final layout (written by flow/lib/handoff_sdc.tcl)" \
    "#" \
    "# Every port delay counts from the clock edge at the port. It holds the" \
    "# clock's arrival at a reference register, the one nearest the mean arrival:" \
    "# a -max delay the late arrival at the slow corner, a -min delay the early" \
    "# arrival at the fast corner. For a check at another corner, move the delay" \
    "# by the difference between the arrivals below (ns)." \
    "#" \
    [format "# %-8s %-5s %-5s %8s  %s" clock delay corner arrival "reference register"] \
    {*}[lsort -dictionary $notes] \
    "" \
    "set sdc_version 2.1" \
    "set_units -time ns -capacitance pF -resistance kOhm" \
    "set_operating_conditions -analysis_type on_chip_variation"]
foreach line $merged {
    if {[regexp {^#{10,}$|^# Created by write_sdc$} $line]} continue
    lappend text $line
}
set channel [open $::env(HANDOFF_OUT) w]
puts $channel [join $text \n]
close $channel
