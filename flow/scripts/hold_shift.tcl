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

# RING RESET TO THE FALLING-EDGE FLOP
# In shift the tester releases rst_cfg_n up to 16 ns after a rising edge, and test_mode takes it straight to
# the clear pin of the falling-edge ring flop, which recovers 4 ns later. The top's wire to our pin shares those
# 4 ns, so our part gets a budget of its own, counted from the clock edge like the port's input delay.
set ring_reset_budget 1.2           ;# ns, slow corner, before routing
set reference_pin [lindex [at_mean_arrival clk_cfg] end]
set release [expr {16.0 + [clock_arrival [get_full_name $reference_pin] clk_cfg]}]
set falling_resets [get_pins -of_objects [all_registers -fall_clock clk_cfg -cells] -filter "lib_pin_name == RESET_B"]
set_max_delay [expr {$release + $ring_reset_budget}] -ignore_clock_latency -from [get_ports rst_cfg_n] \
  -to $falling_resets
repair_timing -setup -setup_margin 0.0 -repair_tns 100
report_checks -to $falling_resets -digits 3 -fields {slew cap} > $build_dir/reports/cts_shift_reset.rpt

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
