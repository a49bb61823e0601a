source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
read_stage eco
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# DATABASE, DEF AND NETLIST
# Written before any extraction, which would drop the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $build_dir/final.v

# CHECKS AND PICTURE
report_design_area
check_antennas -report_file $report_dir/final_antennas.rpt
extract_routed
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_slack routed {slow fast}
save_image -width 700 $report_dir/final.png

# HOLD CELL AREA
# Hold repair names its cells hold*, and fill and diodes are left out of the standard-cell area.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $fill_cells $antenna_cell]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "hold cells: %d, %.0f of %.0f um2 of standard cells, %.2f%%" $hold_cells $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
