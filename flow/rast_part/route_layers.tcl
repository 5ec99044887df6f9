# ==========================================================================
# route_layers.tcl : clock layers and repair margins at global route
# ==========================================================================

# The floorplan step lets clock nets use M6 as well, where the supply
# straps take most of the tracks; the tree keeps to the layers that the
# clock wire estimate assumes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M5

# Detailed routing moved the routed slack from the global route's figures:
# nets with over a hundred loads ended up to 11% over the 320 ps slew
# limit at their far pins, where the resizer reads slew at the driver,
# and one SRAM input lost 8.7 ps of hold. The repairs at this step keep
# margins for both.
set ::env(SLEW_MARGIN)       $::env(GRT_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
