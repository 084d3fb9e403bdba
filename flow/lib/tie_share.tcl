# Tie cells shared by neighbouring loads

# The flow gives each tied pin a tie cell of its own, and at the top most of
# them hold the reset pins of flops without reset and unused macro pins. After
# global placement, the loads of the tie cells in one 20 um square share one
# of them, up to the Liberty fanout limit of 8, and the other cells go. An
# SRAM pin counts twice, since flow/sa_top/sram_diodes.tcl puts a diode
# beside it before global routing, which the flow's repair counts as a load.
set tie_bin 20.0
set tie_fanout 8
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set bins [dict create]
    set before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        incr before
        lassign [$inst getLocation] x y
        set key [list [expr {int($x / ($tie_bin * $units))}] [expr {int($y / ($tie_bin * $units))}]]
        dict lappend bins $key $inst
    }

    set removed 0
    dict for {key insts} $bins {
        set keeper ""
        set loads 0
        foreach inst $insts {
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output $iterm }
            }
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            set pins {}
            set weight 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                lappend pins $iterm
                incr weight [expr {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] ? 2 : 1}]
            }
            if {[llength [$net getBTerms]]} {
                set keeper ""
                continue
            }
            if {$keeper eq "" || $loads + $weight > $tie_fanout} {
                set keeper $net
                set loads $weight
                continue
            }
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $keeper
            }
            incr loads $weight
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "tie cells $master_name: $before placed, $removed merged into a neighbour"
}
