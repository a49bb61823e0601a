source $::env(FLOW_DIR)/load.tcl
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
