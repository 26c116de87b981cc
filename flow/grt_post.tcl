# timing repair
# With the platform's wire values the global routes read setup about 0.4 ns worse than the
# extracted wires did, and the setup repair's buffering move, working on endpoints that it could
# not clear, put one more buffer in front of the side load of the same one-size gate (o21ai_1,
# nand3b_1) on each try, in chains of 26 to 39 buffers. The move stays out. The estimates now
# follow the routed extraction (flow/rc.tcl), so the repair aims at the margin that sign-off's
# setup goal needs, and the repair stage after routing has little left to do.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# design rules once more
# The hold buffers of the timing repair come after the design repair, and a chain of them ahead of
# a macro input can leave its edge slower than the macro allows. The repair aims 20% under each
# limit, because slews grow again once the wires are detailed.
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental
global_connect

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
