# ==========================================================================
# dont_use.tcl : restricted cell list for steps that resize
# ==========================================================================
# ORFS sets the dont-use list only in the steps that it expects to resize,
# but the floorplan and post-placement repairs size and swap cells too.
set_dont_use $::env(DONT_USE_CELLS)
