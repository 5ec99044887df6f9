# ==========================================================================
# wire_rc.tcl : platform wire RC, clock nets on M6
# ==========================================================================
# The top's clock nets above the leaves (trunk, H-tree, risers and the
# trees' upper levels) are routed on M6 and M7 (route_layers.tcl), so the
# clock estimate follows M6. With the partitions' M5 estimate, the top's
# registers were balanced 40 ps late against the partitions once routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
