# Before detailed routing of the top
source [file join [file dirname [file normalize [info script]]] route_layers.tcl]
detail_route_layers
