# ==========================================================================
# wire_rc.tcl : platform wire RC, clock nets on M5
# ==========================================================================
# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and M5, and M5 has 19. The estimate follows M5, so that the tree
# builder and the repairs see the tree's real delay.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
