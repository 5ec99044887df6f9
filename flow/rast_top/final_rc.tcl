# ==========================================================================
# final_rc.tcl : M8 and M9 resistance for the final report
# ==========================================================================
# The platform gives M8 and M9 no resistance, and the top's straps on them
# stop the final report's drop analysis (PSM-0021). The values are the
# kit's extraction rules for the two layers, in the units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
