# Extraction for the repair stage
# The routed wires are extracted in a session of their own. Extraction rewrites the wires in
# memory and drops the router's patches; after an extraction in the same session, the detailed
# router read some untouched nets' wires back as non-orthogonal (DRT-1010) and stopped.
source [file join $::env(PROJECT_FLOW) eco_spef.tcl]
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_write_spefs $::env(RESULTS_DIR)/eco_routed
