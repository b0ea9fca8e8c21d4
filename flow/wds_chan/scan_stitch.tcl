# ============================================================================
# scan_stitch.tcl  Scan chains by location, after the first placement
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan::stitch $::env(SCAN_CHAINS)
