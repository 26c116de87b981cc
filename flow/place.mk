export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# The density spreads the netlist over the free core at the area it reaches after the tree and
# the repairs, as derived in the specification (Outline).
export PLACE_DENSITY = 0.57
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/global_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/resize_pre.tcl
export POST_RESIZE_TCL = $(PROJECT_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/connect.tcl
