source $::env(FLOW_DIR)/load.tcl

# The routed database is extracted in a session of its own, because the extraction's wire segments stop the
# incremental detailed route of the ECO session that follows.
set ::clock_tree_built 1
load_stage route {slow} "" 0
extract_routed
write_corner_spefs $top_build/route
