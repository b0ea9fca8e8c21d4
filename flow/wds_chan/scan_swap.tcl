# ============================================================================
# scan_swap.tcl  Scan flops and final outline, after the floorplan
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

# The first stage of each wds_sync stays a plain flop, so that no chain
# passes through it. The reset synchronizers' asynchronous stages have no
# scan equivalent and are left as they are.
scan::swap_flops scan_en $::env(SCAN_KEEP_PLAIN)

# Outline at the start utilization with the scan flops in place
source $::env(FLOW_CHAN)/outline.tcl
