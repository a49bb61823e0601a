source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
read_stage cts
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_resources

# INPUT DIODES
# The abstract that the top reads has no antenna values, so the top's wires into our pins are not counted
# against our gates. Every input net gets a diode beside the first gate it drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set load [lindex [$net getITerms] 0]
  if {$load eq ""} continue
  set diode [odb::dbInst_create $block $diode_master "input_diode_$diodes"]
  lassign [[$load getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The stage stops on overflow, after writing the congestion report and picture.
set congestion_report $report_dir/route_congestion.rpt
set routed [catch {global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose} message]
if {$routed} {
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_report -verbose
  save_image -width 800 -display_option {{Heat Maps/Routing Congestion} true} $report_dir/route_congestion.png
  error "global route left overflow: $message"
}
save_image -width 800 -display_option {{Heat Maps/Routing Congestion} true} $report_dir/route_congestion.png

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_slack "global route" {slow fast}

# ELECTRICAL AND TIMING REPAIR AT GLOBAL ROUTE
# Nets between the south capture rows and the upper pin band must route around the macro column, about twice
# their placed length, which only the global route shows. Slew and capacitance are repaired on its wires with
# a margin for extraction, then timing, since the new buffers move hold at the macro pins.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# The delay cells drive the macro pins slower than the fast corner's 0.38 ns limit allows, so slew is repaired
# once more behind them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
report_slack "global route after repair" {slow fast}

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1 \
  -drc_report_iter_step 10
set rounds 0
while {[check_antennas -report_file $report_dir/route_antennas.rpt] && $rounds < 3} {
  repair_antennas $antenna_cell -iterations 1
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1
  incr rounds
}

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing next to some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_stage route
