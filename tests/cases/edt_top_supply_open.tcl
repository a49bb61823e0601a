source $::env(FLOW_DIR)/load.tcl
read_corners {slow}
read_db $top_build/grid.odb

# One cell of the band loses its VDD pin.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  [$inst findITerm VDD] disconnect
  break
}
check_supplies
