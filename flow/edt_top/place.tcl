source $::env(FLOW_DIR)/load.tcl
load_stage grid {slow fast}
check_endpoints

set block [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# LAYERS AND CELLS
# Top signals may use TopMetal1, which the band and the channels share with the grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# PORT BUFFERS
# Every switching port gets its own buffer, placed next to the pin.
buffer_ports -inputs -outputs

# PARTITION PORT LOGIC
# The four-sector add, the written-window compare and the read command registers serve all four partitions, and
# in release 1.1 the placer drew the compare registers 2.9 mm from the east partition's pins. Each cone between
# the partition pins and its first registers is fenced in one region at the centre of those pins, along the
# band's south edge, for global placement. Cells outside the cones must stay out of it. The placer counted
# 35,983 um2 of a 50,400 um2 region as taken, wherever the region lay and whatever its shape, so the region is
# sized for a quarter density. It starts east of the weight table's halo: a region under the table's east half
# left 203 global-route overflows in the table's column, where the band's west-east traffic already squeezes
# under the table.
set dbu [$block getDbUnitsPerMicron]
set ram_halo 10.0
set port_cells [dict create]
set pin_x {}
foreach {pattern direction} {sum_* forward wr_* forward rd_* backward} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "edt_sector"} continue
    foreach iterm [$inst getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lappend nets [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      lappend pin_x $x
    }
  }
  foreach inst [pin_cone $nets $direction] {
    dict set port_cells [$inst getName] $inst
  }
}
set port_area 0.0
foreach inst [dict values $port_cells] {
  set port_area [expr {$port_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) / $dbu}]
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "edt_sector"} {
    set band_y [expr {max($band_y, [[$inst getBBox] yMax])}]
  }
}
set region_height 240.0
set region_width [expr {ceil($port_area / 0.25 / $region_height / 10.0) * 10.0}]
set table_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $weight_ram} {
    set table_east [expr {[[$inst getBBox] xMax] + round($ram_halo * $dbu)}]
  }
}
set region_x0 [expr {max(round(($centre_x - $region_width / 2) * $dbu), $table_east)}]
set region_y0 [expr {$band_y + round(5.0 * $dbu)}]
set region [odb::dbRegion_create $block port_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_x0 $region_y0 [expr {$region_x0 + round($region_width * $dbu)}] \
  [expr {$region_y0 + round($region_height * $dbu)}]
set group [odb::dbGroup_create $region port_logic]
foreach inst [dict values $port_cells] {
  $group addInst $inst
}
puts [format "port logic: %d cells, %.0f um2, in %.0f x %.0f um from x %.1f um, pins centred at x %.1f um" \
  [dict size $port_cells] $port_area $region_width $region_height [expr {$region_x0 / double($dbu)}] $centre_x]

# GLOBAL PLACEMENT
# The logic needs about a third of the band, so a moderate target density keeps it close to the pins and the
# partition edges instead of spreading it over the whole block.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
# Repair buffers join no group and would be legalized outside the fence, far from their nets, so the fence
# goes once the cells are spread.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
estimate_parasitics -placement

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block (1,309 loads on the high one), so every load
# gets its own, placed beside it after global placement. Placed before it, some ties drifted 700 um from their
# macro pins, wire repair buffered those nets, and the pins behind the buffers were reported untimed. The tie
# nets are then kept from every later repair.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement

# REPAIR
# Both corners stay loaded, so each repair sees the worse of slow and fast. Wires are cut at 1 mm, because the
# raw ring reset crossed the band on three single-drive buffers with 1.2 to 1.6 ns slew, which no slew limit
# caught.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# REBUFFER CHAINS
# Setup repair strings single-load buffers into chains of dozens on a side path and then fails on that path.
# The chain links go, and a second pass repairs by sizing, swapping and cloning only.
set links {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
    lappend links [$inst getName]
  }
}
puts "rebuffer chain links removed: [llength $links]"
if {[llength $links]} {
  remove_buffers {*}$links
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port and repair buffers arrive without supply connections.
global_connect

# CHECKS
check_macros {edt_sector R0 RM_IHPSG13_1P_256x16_c2_bm_bist R0} 30.0
check_supplies
check_endpoints

# REPORTS
# Ideal clocks until the tree is built, so hold is reported only as a figure.
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / double($dbu) / $dbu}]
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set placeable [expr {$placeable + [$box dx] / double($dbu) * [$box dy] / double($dbu)}]
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $area]
puts $summary [format "row_area_um2 %.0f" $placeable]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $placeable}]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "wns_%s_ns %.3f" $corner [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  puts $summary [format "tns_%s_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $summary [format "hold_%s_ns %.3f" $corner [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
close $summary

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/place_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 > $reports/place_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# ROUTING ESTIMATE
# A short trial global route gives the congestion. Its wires are not kept, and the overflow that its few rip-up
# rounds leave is an upper bound.
set_routing_resources
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/place_congestion.rpt -verbose

write_db $top_build/place.odb
