# Flat sa_top with its six tiles, one corner and one mode, for the flat checks

source [file join [file dirname [info script]] sta_common.tcl]

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set top_netlist [readable [setting CHECK_TOP_NETLIST]]
set tile_netlist [readable [setting CHECK_TILE_NETLIST]]
set top_spef [readable [setting CHECK_TOP_SPEF]]
set tile_spef [readable [setting CHECK_TILE_SPEF]]
set sdc [readable [setting CHECK_SDC flow/constraints/sa_top.$mode.sdc]]
set limits [readable [setting CHECK_LIMITS signoff/sa_top.limits.toml]]

# Liberty of the corner
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        check_error "unknown corner $corner (slow or fast)"
    }
}
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $sram_dir/${macro}_$sram_corner.lib
}
foreach library $libraries {
    read_liberty [readable $library]
}

# Netlists
# The tile enters as its gate-level module, never as its Liberty view, so
# that its registers are timed in place.
quiet_read "netlists" {
    read_verilog $top_netlist
    read_verilog $tile_netlist
    link_design sa_top
}

set tiles {}
foreach instance [get_cells -filter "ref_name == sa_tile" *] {
    lappend tiles [get_full_name $instance]
}
set tiles [lsort $tiles]
set expected {u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2}
if {$tiles ne $expected} {
    check_error "tile instances are {$tiles}, expected {$expected}"
}
set tile_cells [llength [get_cells -quiet u_tile_r0_c0/*]]
if {$tile_cells == 0} {
    check_error "u_tile_r0_c0 links to an empty module"
}

# Parasitics
proc read_parasitics {} {
    global top_spef tile_spef tiles
    quiet_read "top parasitics" {
        read_spef $top_spef
    }
    foreach tile $tiles {
        quiet_read "parasitics of $tile" {
            read_spef -path $tile $tile_spef
        }
    }
}
read_parasitics

# Constraints
# The clocks are propagated. The SDC places the port budgets at the mean
# arrival, which it measures while it is read, so the parasitics must be in
# by then. They are read once more after it, because a set_load that follows
# the SPEF is timed without it until then.
set ::clock_tree_built 1
quiet_read "constraints $sdc" {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# Annotation
# Drivers without a load (unused macro outputs, clock load cells) need no
# parasitics. Any other unannotated driver is a net that the SPEFs miss.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing {}
foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        check_error "unannotated driver $name not found in the design"
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "unannotated loaded nets, first ten: [lrange $missing 0 9]"
    check_error "[llength $missing] loaded nets have no parasitics"
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Uncertainty from the limits
# Each [[timing.clock]] entry names clocks and modes. The first entry that
# matches a clock binds, as for the sign-off limits.
proc toml_list {text} {
    set items {}
    foreach item [split [string trim $text {[] }] ","] {
        lappend items [string trim $item " \""]
    }
    return $items
}

set channel [open $limits]
set entries {}
set entry {}
set in_clock 0
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[} $line]} {
        if {$in_clock} {
            lappend entries $entry
        }
        set in_clock [expr {$line eq {[[timing.clock]]}}]
        set entry {}
        continue
    }
    if {$in_clock && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
        dict set entry $key $value
    }
}
if {$in_clock} {
    lappend entries $entry
}
close $channel

foreach clock [all_clocks] {
    set name [get_name $clock]
    set bound 0
    foreach entry $entries {
        if {![dict exists $entry name] || ![dict exists $entry uncertainty_ns]} continue
        set names [toml_list [dict get $entry name]]
        set modes [expr {[dict exists $entry modes] ? [toml_list [dict get $entry modes]] : [list $mode]}]
        if {$mode ni $modes} continue
        set hit 0
        foreach pattern $names {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        lassign [toml_list [dict get $entry uncertainty_ns]] hold setup
        if {![string is double -strict $hold] || ![string is double -strict $setup]} {
            check_error "$limits: unparsed uncertainty for $name"
        }
        set_clock_uncertainty -setup $setup $clock
        set_clock_uncertainty -hold $hold $clock
        puts "uncertainty of $name in $mode: setup $setup ns, hold $hold ns"
        set bound 1
        break
    }
    if {!$bound} {
        check_error "$limits gives no uncertainty for clock $name in mode $mode"
    }
}
