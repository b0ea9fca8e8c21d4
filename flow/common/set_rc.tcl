# ============================================================================
# set_rc.tcl  Layer parasitics with clock wires on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, more than any layer the
# tree uses. Trees are routed on M4 and M5, so take M5 for the estimate.
set_wire_rc -clock -layer M5
