source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_stage pdn
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.3

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source $project_dir/flow/scripts/scan_stitch.tcl
global_connect

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired against the slow one at the full 8.333 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 \
    > $report_dir/place_setup_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    >> $report_dir/place_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 \
    > $report_dir/place_hold_$corner.rpt
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# PLACEMENT CHECKS
# The stage fails on an unconstrained endpoint, a constraint that matches nothing (at reading), an illegal
# macro or an unconnected supply.
set problems {}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [utl::teeStringEnd]
if {[regexp {Warning: There (is|are) \d+} $setup_text]} {
  lappend problems "check_setup found unconstrained or unclocked logic"
}

set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set manufacturing_grid [$grid getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend problems "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro [$inst getName] is not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros [$first getName] and [$second getName] overlap"
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend problems "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net: $message"
  }
}

if {[llength $problems]} {
  error "placement checks failed:\n[join $problems \n]"
}
puts "placement checks passed"

write_stage place

# ROUTING ESTIMATE AND PICTURE
# A global route of the written database gives the overflow figure, and the picture shows macros and cells.
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $report_dir/place_congestion.rpt
save_image -width 1200 $report_dir/place.png
