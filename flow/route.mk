# global route
# The stock antenna repair runs without margin, so the hook repairs with one instead.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/grt_post.tcl

# The hook runs the repairs after global routing instead of the stock steps, because its setup
# repair leaves out the buffering move.
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route
# The repair at global route left 20 nets over the antenna ratio once they were detailed, so the
# routed wires are repaired again, and the fill cells go in after that, leaving sites free for the
# diodes. Decap cells break the kit's Metal1 spacing rule, so only plain fill is used.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
