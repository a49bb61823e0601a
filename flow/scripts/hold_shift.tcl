source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set ::clock_tree_built 1

# SHIFT MODE HOLD
# The mission-mode session holds scan_en at 0 and sees neither the chain hops nor the 0 ns minimum port delays
# of shift, so hold is repaired once more under the shift constraints. Each endpoint gets delay cells of its own
# at its pin, within the setup slack that the mission session wrote for that pin less a margin for the routed
# wires, so that no mission path loses more than shift asks of it.
read_corners
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
read_constraints $project_dir/constraints/edt_sector.shift.sdc
set_flow_dont_use
estimate_parasitics -placement

# RING RESET TO THE FALLING-EDGE FLOP
# The partition's wire to the ring flop's clear pin gets 1.2 ns of the 4 ns, at the slow corner before routing.
set falling_resets [get_pins -of_objects [all_registers -fall_clock clk_cfg -cells] -filter "lib_pin_name == RESET_B"]
bound_reset_release 1.2 $falling_resets
report_checks -to $falling_resets -digits 3 -fields {slew cap} > $build_dir/reports/cts_shift_reset.rpt

insert_budgeted_hold_cells $hold_margin $::tree_setup_margin $::shift_hold_cells \
  [read_setup_budget $build_dir/cts_func_budget.txt] hold_shift
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_slack shift {slow fast}
puts [format "hold cells, both modes: %d, %.0f um2" {*}[named_cell_area hold*]]

write_stage cts
