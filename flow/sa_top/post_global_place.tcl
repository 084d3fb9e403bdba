# After global placement of the top

# The partial-sum channel's fence served global placement only
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

source [file join [file dirname [file normalize [info script]]] .. lib tie_share.tcl]
