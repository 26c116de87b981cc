# design rules once more
# The hold buffers of the timing repair come after the design repair, and a chain of them ahead of
# a macro input can leave its edge slower than the macro allows. The repair aims 20% under each
# limit, because slews grow again once the wires are detailed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental
global_connect

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
