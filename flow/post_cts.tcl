# ==============================================================================
# post_cts.tcl - constraints on the built tree, then repair
# ==============================================================================

# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
