# After global placement of the top

source [file join [file dirname [file normalize [info script]]] channel_pull.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib tie_share.tcl]
source [file join [file dirname [file normalize [info script]]] column_map_place.tcl]
