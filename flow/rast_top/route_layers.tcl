# ==========================================================================
# route_layers.tcl : clock nets on M4 to M7
# ==========================================================================
# The trunk and the H-tree run on the upper layers, and over the partitions
# only M7 is free to the top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
