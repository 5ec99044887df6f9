# ==========================================================================
# route_layers.tcl : clock nets on M4 and M5
# ==========================================================================
# The floorplan step lets clock nets use M6 as well, where the supply
# straps take most of the tracks; the tree keeps to the layers that the
# clock wire estimate assumes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M5
