source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# The routed database is extracted in a session of its own, because the extraction's wire segments stop the
# incremental detailed route of the ECO session that follows.
set extract_stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
read_corners
read_db $build_dir/$extract_stage.odb
extract_routed
write_corner_spefs $build_dir/$extract_stage
