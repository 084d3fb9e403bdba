# Scan flop swap, run as POST_FLOORPLAN_TCL before the power grid exists
#
# SCAN_EXCLUDE    instance patterns of flops that stay plain (synchronizer stages)

# OpenROAD's own scan_replace crashes on this kit once the grid is built, so
# the swap is done here in odb. Every instance that will join a chain gets the
# property scan_clock, which names its clock port, and scan_stitch.tcl reads it.

namespace eval ::yasawa::scan {}

proc ::yasawa::scan::clock_root {net} {
    for {set hop 0} {$hop < 16} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]

        # Clock gates pass the clock on from CLK, buffers from their one input
        if {[string match "sg13g2_*lgcp_*" $master]} {
            set net [[$instance findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf_*" $master]} {
            set net [[$instance findITerm A] getNet]
        } else {
            error "clock of [$net getName] passes through $master ([$instance getName])"
        }
        if {$net eq "NULL"} { return "" }
    }
    error "clock trace from [$net getName] did not reach a port"
}

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "the design has no connected scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# Excluded flops
set exclude_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude_patterns $::env(SCAN_EXCLUDE)
}
set flops {}
set excluded {}
set unmatched $exclude_patterns
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isSequential] || [$instance findITerm CLK] eq "NULL"} continue
    if {[string match "sg13g2_sdf*" [$master getName]]} {
        error "[$instance getName] is a scan flop already"
    }
    if {[string match "sg13g2_*lgcp_*" [$master getName]]} continue
    set keep 0
    foreach pattern $exclude_patterns {
        if {[string match $pattern [$instance getName]]} {
            set keep 1
            set unmatched [lsearch -all -inline -exact -not $unmatched $pattern]
        }
    }
    if {$keep} {
        lappend excluded $instance
    } else {
        lappend flops $instance
    }
}
if {[llength $unmatched]} {
    error "SCAN_EXCLUDE patterns match no flop: $unmatched"
}

# Clock domains
set domain_count [dict create]
foreach instance [concat $flops $excluded] {
    set clock_net [[$instance findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "[$instance getName] has no clock"
    }
    set clock [::yasawa::scan::clock_root $clock_net]
    if {$clock eq ""} {
        error "the clock of [$instance getName] comes from no port"
    }
    set clock_of($instance) $clock
    dict incr domain_count $clock
}

# Unlisted synchronizers
# A flop that takes its D straight from another domain's flop is a
# synchronizer's first stage. A chain must never end on one, so it has to be
# listed in SCAN_EXCLUDE.
foreach instance $flops {
    set data_net [[$instance findITerm D] getNet]
    if {$data_net eq "NULL"} continue
    foreach iterm [$data_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[info exists clock_of($source)] && $clock_of($source) ne $clock_of($instance)} {
            error "[$instance getName] ($clock_of($instance)) samples [$source getName] ($clock_of($source)) directly; add it to SCAN_EXCLUDE"
        }
    }
}

# Hardened blocks with chains of their own
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock] || [$instance findITerm scan_in\[0\]] eq "NULL"} continue
    set clock_net [[$instance findITerm clk] getNet]
    if {$clock_net eq "NULL"} {
        error "block [$instance getName] has no clock"
    }
    odb::dbStringProperty_create $instance scan_clock [::yasawa::scan::clock_root $clock_net]
}

# Swap to scan twins
# dbInst swapMaster refuses masters with extra pins, so each flop is rebuilt
# under its own name, in its own module, region and group.
set swapped [dict create]
foreach instance $flops {
    set name [$instance getName]
    set master_name [[$instance getMaster] getName]
    set scan_master [$db findMaster [regsub {^sg13g2_df} $master_name sg13g2_sdf]]
    if {$scan_master eq "NULL" || $master_name eq [$scan_master getName]} {
        error "$master_name ($name) has no scan twin"
    }

    if {[[$instance findITerm Q] getNet] eq "NULL"} {
        error "$name has no net on Q to carry the chain"
    }
    set connections {}
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        if {[$scan_master findMTerm $pin] eq "NULL"} {
            error "[$scan_master getName] has no pin $pin"
        }
        lappend connections $pin [$iterm getNet]
    }
    set module [$instance getModule]
    set region [$instance getRegion]
    set group [$instance getGroup]
    set clock $clock_of($instance)

    odb::dbInst_destroy $instance
    set instance [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $instance }
    if {$region ne "NULL"} { $region addInst $instance }
    if {$group ne "NULL"} { $group addInst $instance }
    foreach {pin net} $connections {
        [$instance findITerm $pin] connect $net
    }

    # SCD holds the flop's own Q until the chains are stitched, so that no
    # tie net with thousands of loads pulls the flops together in placement.
    [$instance findITerm SCE] connect $scan_enable_net
    [$instance findITerm SCD] connect [[$instance findITerm Q] getNet]
    odb::dbStringProperty_create $instance scan_clock $clock
    dict incr swapped "$master_name $clock"
}

# Summary
dict for {key count} $swapped {
    lassign $key master clock
    puts "Scan: $count $master on $clock swapped"
}
foreach instance $excluded {
    puts "Scan: [$instance getName] ($clock_of($instance)) stays plain"
}
