source $::env(FLOW_DIR)/load.tcl

# The routed database is extracted in a session of its own, because the extraction's wire segments stop the
# incremental detailed route of the ECO session that follows.
set ::clock_tree_built 1
load_stage route {slow} "" 0
source $::env(FLOW_DIR)/spef.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_corner_spefs $top_build/route
