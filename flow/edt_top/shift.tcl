source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../common/clock_tree.tcl
set stage $::env(TOP_STAGE)
if {$stage ne "stitch"} {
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
# so hold is repaired once more under the shift constraints once the tree exists.
if {$stage ne "stitch"} {
  # RING RESET ACROSS THE BAND
  # In shift the tester releases rst_cfg_n up to 16 ns after a rising edge, and test_mode takes it straight to
  # the clear pin of each partition's falling-edge ring flop, 4 ns later. The partition's own wire to that flop
  # has a budget of 1.2 ns (0.83 ns in edt_sector_route_3), and the partition views carry only the path to the
  # reset synchronizer, so this session gives the top's wire to each partition pin a budget of its own and
  # repairs it.
  # The bound counts from the clock edge, so it adds the tester's 16 ns and the mean clk_cfg arrival that the
  # shift constraints put on the port.
  set reset_budget 1.0             ;# ns, slow corner, before routing
  set reference_pin [lindex [at_mean_arrival clk_cfg] end]
  set release [expr {16.0 + [clock_arrival [get_full_name $reference_pin] clk_cfg]}]
  set_max_delay [expr {$release + $reset_budget}] -ignore_clock_latency -from [get_ports rst_cfg_n] \
    -to [get_pins -of_objects [get_cells -filter "ref_name == edt_sector"] -filter "lib_pin_name == rst_cfg_n"]
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  report_checks -from [get_ports rst_cfg_n] -group_path_count 4 -digits 3 -fields {slew cap} \
    > $top_build/reports/${stage}_shift_reset.rpt

  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "shift %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

if {$stage ne "stitch"} {
  write_db $top_build/$stage.odb
}
