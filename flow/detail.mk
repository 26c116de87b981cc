# detailed route
# Decap cells go in ahead of the router, on a share of the free sites, with each cell's
# capacitance in fF at the typical corner (runs/decap-1.rst).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/route_pre.tcl
export DECAP_CELLS = sg13g2_decap_8 35.47 sg13g2_decap_4 17.92
export DECAP_SHARE = 0.4

# The repair at global route left 20 nets over the antenna ratio once they were detailed, so the
# routed wires are repaired again, and the plain fill goes in after that, leaving sites free for
# the diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
