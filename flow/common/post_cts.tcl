# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists and only then is timing repaired.
source $::env(COMMON_DIR)/tree.sdc
estimate_parasitics -placement

repair_timing_helper
repair_clock_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
