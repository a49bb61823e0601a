source $::env(FLOW_DIR)/load.tcl
read_corners {slow}
read_db $top_build/floorplan.odb

# Sector 1 slides 40 um west, into sector 0.
set inst [[ord::get_db_block] findInst u_sector1]
set location [$inst getLocation]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] - 40000}] [lindex $location 1]
$inst setPlacementStatus $status
check_macros {edt_sector R0 RM_IHPSG13_1P_256x16_c2_bm_bist R0} 30.0
