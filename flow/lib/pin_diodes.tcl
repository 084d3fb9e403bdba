# Antenna diodes at hardened-block boundaries

# A hardened block's abstract carries no antenna values, so the router's
# antenna check cannot see the gate behind a block pin. We put a diode
# (sg13g2_antennanp) on every such net before global routing, at the pin:
# in a block beside each input port, and at the top beside each gate input
# that a block output drives, a tile's or an SRAM's (flow/sa_top/sram_diodes.tcl
# adds those beside the SRAMs' inputs). PIN_DIODES selects ports or
# block_outputs.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
    error "sg13g2_antennanp not found"
}
set core [$block getCoreArea]
set ::pin_diode_count 0

proc ::yasawa_add_diode {block master net x y} {
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    set name "pin_diode_$::pin_diode_count"
    incr ::pin_diode_count
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

# Diodes beside the block's inputs
if {$::env(PIN_DIODES) eq "ports"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        ::yasawa_add_diode $block $master $net \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Diodes beside the gates that block outputs drive
if {$::env(PIN_DIODES) eq "block_outputs"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] getType] eq "BLOCK"} continue
                if {[string match sg13g2_antenna* [[$load_inst getMaster] getName]]} continue
                lassign [$load_inst getLocation] x y
                ::yasawa_add_diode $block $master $net $x $y
            }
        }
    }
}

puts "pin diodes: $::pin_diode_count"
if {$::pin_diode_count == 0} {
    error "no pin diode was inserted"
}
global_connect
detailed_placement
check_placement -verbose
