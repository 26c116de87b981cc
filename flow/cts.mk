# Liberty's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE = 8

# Each buffer of the tree costs about 0.13 ns at the slow corner, more than 400 um of wire, so
# the upper levels of the core tree are repeated every 400 um and not every 200.
export CTS_BUF_DISTANCE = 400
export PRE_CTS_TCL = $(PROJECT_FLOW)/cts_pre.tcl
export GATE_BUFFER_CELL = sg13g2_buf_16
export CLOCK_DELAY_CELL = sg13g2_buf_8
export CLOCK_DELAY_STAGE = 0.095

# On release 1.1 the AXI mean came 0.05 ns after the core mean on the tree stage's estimate and
# 0.20 ns after it on the routed database (runs/axi-tree-1.rst), so the AXI root chain aims
# 0.15 ns early (in ns).
export AXI_ROOT_OFFSET = 0.15

# The repair runs in the hook, against constraints read again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/cts.tcl
export PROJECT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
# The placement estimate follows the routed extraction (flow/rc.tcl) only on average, so the
# repair after the tree aims further over zero than the one at global route.
export SETUP_SLACK_MARGIN = 0.1
# The setup repair here leaves out the buffering move, as at global route. With it, the repair
# strung 46 one-input buffers on the accumulator update (job_step to mu), which then read
# -2.5 ns at global route.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
