# constraints against the built tree
# The port budgets count from the tree's mean arrival, so the constraints are read again now
# that the tree exists, and the repair runs on them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
