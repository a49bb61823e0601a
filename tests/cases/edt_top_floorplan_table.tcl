read_db $::env(FLOORPLAN_BAD_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WEIGHT TABLE MOVED AND MIRRORED
# The table goes 400 um west and is mirrored about its x axis, so its pins face the die's north edge.
set table ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    set table $inst
  }
}
if {$table eq ""} {
  error "no weight table in $::env(FLOORPLAN_BAD_BASE)"
}
set origin [$table getOrigin]
$table setPlacementStatus PLACED
$table setOrient MX
$table setLocation [expr {[lindex $origin 0] - 400 * $dbu}] [lindex $origin 1]
$table setPlacementStatus FIRM
puts "[$table getName] at [$table getOrigin], [$table getOrient]"
write_db $::env(FLOORPLAN_BAD_ODB)
