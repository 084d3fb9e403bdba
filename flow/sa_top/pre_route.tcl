# Before global routing of the top

# Clock nets lose the tree's non-default rule. With it, global routing kept
# restarting its overflow iterations, dropping the rule from one clock net at
# each restart (GRT-0273) across the tree's 1,659 nets.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rules removed from $cleared nets"

source [file join [file dirname [file normalize [info script]]] .. lib pin_diodes.tcl]
