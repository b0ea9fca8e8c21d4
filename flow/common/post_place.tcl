# ============================================================================
# post_place.tcl  Supply pins of cells added during placement
# ============================================================================

# Port buffers and repair buffers come after the grid, and ORFS connects
# their supply pins only at the final report. Connect them here, so that
# the placed database has no open supply pin.
global_connect
