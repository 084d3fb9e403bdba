# Antenna diodes at the SRAMs' pins

# The router's check_antennas passes the routed wires, but the GDS with the
# SRAMs' own wires and gates can break the antenna rule on a net into an
# SRAM when the rule is measured layer by layer, as the wafer is built, so
# that a driver or diode protects a gate only from the metal that joins them
# (the kit's own deck counts a diffusion joined over any metal; see
# runs/antenna.rst). The SRAM's own wire takes up to 41% of the limit (its
# LEF gives up to 82.4 as ANTENNAMAXAREACAR). Each connected input pin of
# each SRAM therefore gets an sg13g2_antennanp beside it, outside the
# macro's 5 um halo and facing the pin, so that the router joins the two
# near the pin; flow/lib/pin_diodes.tcl puts one beside each gate that an
# SRAM or a tile output drives. flow/checks/antenna_strict.py measures the
# rule on the GDS.
#
# pre_route.tcl places them before global routing. The post-route ECO
# (eco.tcl) calls sram_input_diodes again with only_missing set, since a hold
# or slew buffer ahead of an SRAM pin leaves the diode on the driver's side:
# a pin whose net has no diode within 100 um then gets a new one (the
# legalization before global routing moves diodes up to 63 um from their
# pins where the pins crowd).

namespace eval ::yasawa {}

proc ::yasawa::is_sram {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"
        && [string match RM_IHPSG13_* [[$inst getMaster] getName]]}]
}

proc ::yasawa::is_antenna_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# A diode on net at (x, y), in database units, inside the core
proc ::yasawa::sram_diode {block net x y} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "sg13g2_antennanp not found"
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    if {![info exists ::sram_diode_count]} {
        set ::sram_diode_count 0
    }
    while {[$block findInst "sram_diode_$::sram_diode_count"] ne "NULL"} {
        incr ::sram_diode_count
    }
    set diode [odb::dbInst_create $block $master "sram_diode_$::sram_diode_count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

# Whether net has a diode within 100 um of the point (x, y)
proc ::yasawa::diode_near {block net x y} {
    set reach [expr {100 * [$block getDbUnitsPerMicron]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![::yasawa::is_antenna_diode $inst]} continue
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# A diode beside each connected input pin of each SRAM; returns their count
proc ::yasawa::sram_input_diodes {block only_missing} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set units [$block getDbUnitsPerMicron]
    # The halo of flow/sa_top/floorplan.tcl and half a micron
    set reach [expr {round(5.5 * $units)}]
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach inst [$block getInsts] {
        if {![::yasawa::is_sram $inst]} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$iterm getBBox]
            set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$only_missing && [::yasawa::diode_near $block $net $cx $cy]} continue
            # The macro edge nearest the pin, and the diode outside it
            set edges [list \
                [list [expr {$cy - [$macro yMin]}] [expr {$cx - $width / 2}] [expr {[$macro yMin] - $reach - $height}]] \
                [list [expr {[$macro yMax] - $cy}] [expr {$cx - $width / 2}] [expr {[$macro yMax] + $reach}]] \
                [list [expr {$cx - [$macro xMin]}] [expr {[$macro xMin] - $reach - $width}] [expr {$cy - $height / 2}]] \
                [list [expr {[$macro xMax] - $cx}] [expr {[$macro xMax] + $reach}] [expr {$cy - $height / 2}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
            ::yasawa::sram_diode $block $net $x $y
            incr count
        }
    }
    return $count
}
