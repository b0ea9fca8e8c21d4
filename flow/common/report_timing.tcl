# ============================================================================
# report_timing.tcl  Slack and worst paths of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Database and path count
set db_name [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "3_place.odb"}]
set paths   [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 5}]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$db_name

# From the clock tree stage on, clocks are propagated and the port delays
# count from the mean clock arrival.
set ::clock_tree_built [expr {[string index $db_name 0] >= 4}]
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $paths -format end -corner slow
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -corner slow
report_checks -path_delay min -group_path_count $paths -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
