# global route
# The stock antenna repair runs without margin, so the hook repairs with one instead.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/grt_post.tcl

# The hook runs the repairs after global routing instead of the stock steps, because its setup
# repair leaves out the buffering move.
export SKIP_INCREMENTAL_REPAIR = 1

# Setup is repaired here to 0.08 ns over zero, for sign-off's goal of +0.05 ns and the estimate's
# spread against the extraction (runs/correlation-1.rst).
export GRT_SETUP_MARGIN = 0.08
