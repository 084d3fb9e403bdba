# Layer ranges of the top's routers

# The global router copies every macro obstruction of the layer below its
# top routing layer onto the top layer. With Metal5 on top, each Metal4
# supply stripe of the tile abstract, and the SRAMs' Metal4 outlines,
# closed Metal5 above them (runs/top_overflow.rst). The global router
# therefore gets TopMetal1 as an empty top layer, and the detailed router
# keeps to MAX_ROUTING_LAYER.
proc global_route_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock $::env(MIN_ROUTING_LAYER)-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0
}

proc detail_route_layers {} {
    set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $range -clock $range
}
