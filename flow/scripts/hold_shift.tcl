source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set ::clock_tree_built 1

# SHIFT MODE HOLD
# The mission-mode session holds scan_en at 0 and sees neither the chain hops nor the 0 ns minimum port delays
# of shift, so hold is repaired once more under the shift constraints. Only delay is added, on paths that
# mission mode does not use or that have setup slack to spare.
read_corners
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
read_constraints $project_dir/constraints/edt_sector.shift.sdc
set_flow_dont_use
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  puts [format "shift %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner [sta::time_sta_ui $setup] \
    [sta::time_sta_ui $hold]]
}
puts [format "hold cells, both modes: %d, %.0f um2" {*}[named_cell_area hold*]]

write_stage cts
