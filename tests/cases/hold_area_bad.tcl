read_db $::env(HOLD_BAD_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set delay_area [expr {double([$delay_master getWidth]) * [$delay_master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.11 * $cell_area / (0.89 * $delay_area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $delay_master "hold_added_$index"
}
puts "added $count delay cells to $cell_area um2 of cells"
write_db $::env(HOLD_BAD_ODB)
