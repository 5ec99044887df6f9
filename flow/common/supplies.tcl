# ==========================================================================
# supplies.tcl : supply pins of cells added after the grid
# ==========================================================================
# Port buffers and repair buffers come after the grid step, which alone
# runs global_connect, so their VDD and VSS pins would stay loose.
global_connect
