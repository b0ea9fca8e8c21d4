# ============================================================================
# post_cts.tcl  Timing repair once the clock tree is built
# ============================================================================

# Port delays count from the mean clock arrival, which at_mean_arrival
# measures only on a built tree, so the SDC is read again before repair.
# ORFS has unset SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
