source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../common/clock_tree.tcl
set stage $::env(TOP_STAGE)
set before_tree [expr {$stage in {stitch spares}}]
if {!$before_tree} {
  set ::clock_tree_built 1
}
load_stage $stage {slow fast} $::env(TOP_SHIFT_SDC)

# SHIFT MODE CHECKS
# Every scan data and enable pin is timed here, so no endpoint may be left untimed.
set ::scan_pins {^$}
check_endpoints
estimate_parasitics -placement

# SHIFT MODE HOLD
# Mission mode holds scan_en at 0 and sees neither the chain hops nor the 0 ns minimum port delays of shift,
# so hold is repaired once more under the shift constraints once the tree exists. Each endpoint gets delay
# cells of its own at its pin, within the setup slack that the mission session wrote for that pin less a margin
# for the routed wires, because repair_timing -hold puts its cells where they serve most endpoints, on paths
# that mission mode may time with less slack than shift does.
if {!$before_tree} {
  # RING RESET ACROSS THE BAND
  # The partition's own wire to its ring flop has a budget of 1.2 ns (0.83 ns in edt_sector_route_3), and the
  # partition views carry only the path to the reset synchronizer, so the top's wire to each partition pin gets
  # 1.0 ns of its own, at the slow corner before routing.
  set reset_pins [get_pins -of_objects [get_cells -filter "ref_name == edt_sector"] -filter "lib_pin_name == rst_cfg_n"]
  bound_reset_release 1.0 $reset_pins
  report_checks -from [get_ports rst_cfg_n] -group_path_count 4 -digits 3 -fields {slew cap} \
    > $top_build/reports/${stage}_shift_reset.rpt

  insert_budgeted_hold_cells $::env(TOP_HOLD_MARGIN) $::tree_setup_margin $::shift_hold_cells \
    [read_setup_budget $top_build/${stage}_func_budget.txt] hold_shift
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

report_slack shift {slow fast}

if {!$before_tree} {
  write_db $top_build/$stage.odb
}
