# ============================================================================
# scan_swap.tcl  Scan flops for the partition, after the floorplan
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

# The first stage of each wds_sync stays a plain flop, so that no chain
# passes through it. The reset synchronizers' asynchronous stages have no
# scan equivalent and are left as they are.
scan::swap_flops scan_en {*/sync_stage1*}
