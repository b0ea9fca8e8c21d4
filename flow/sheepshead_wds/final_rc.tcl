# ============================================================================
# final_rc.tcl  Resistance of the M8 and M9 supply layers
# ============================================================================

# The platform gives M8 and M9 no resistance, and the supply analysis of
# the final report stops on them (PSM-0021). The extraction rules' values
# are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
