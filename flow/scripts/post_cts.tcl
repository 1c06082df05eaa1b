# Repair after the clock tree

# Read the SDC again on the built tree, so that port budgets count from the
# mean clock arrival, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(NAMPULA_SDC)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
