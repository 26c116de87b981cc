export MAKE_TRACKS = $(PROJECT_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW)/fastroute.tcl
export PDN_TCL = $(PROJECT_FLOW)/grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export REMOVE_ABC_BUFFERS = 1
