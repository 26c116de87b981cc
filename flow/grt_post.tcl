# timing repair
# The global routes read setup about 0.4 ns worse than the extracted wires do, so the setup repair
# here works on endpoints that it cannot clear. Its buffering move then put one more buffer in
# front of the side load of the same gate, one that the kit has in a single size (o21ai_1,
# nand3b_1), on each try, and chains of 26 to 39 buffers grew, one of which failed setup at
# sign-off. Limiting the passes for each endpoint did not stop it, so the setup repair here leaves
# the buffering move out, and the repair stage after routing, on extracted wires, repairs setup
# with it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split -verbose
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
