source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_stage pdn
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.3

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# TIE CELLS
# The floorplan gave every tied pin its own tie cell, about 2,000 cells and 4% of the cell area. Loads of one
# value within one placement bin now share a tie cell, up to the fanout limit.
set micron [$block getDbUnitsPerMicron]
set tie_bin [expr {round($tie_bin_size * $micron)}]
set ties_before 0
set ties_removed 0
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    incr ties_before
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $tie_bin}] [expr {$y / $tie_bin}]" [list $inst $net]
  }
  dict for {key ties} $bins {
    set kept_net ""
    foreach tie $ties {
      lassign $tie inst net
      set loads [list]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      if {$kept_net ne "" && $kept_loads + [llength $loads] <= $tie_fanout} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $kept_net
        }
        incr kept_loads [llength $loads]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties_removed
      } else {
        set kept_net $net
        set kept_loads [llength $loads]
      }
    }
  }
}
puts "tie cells: $ties_before, $ties_removed removed by sharing"

# SCAN CHAINS
source $project_dir/flow/scripts/scan_stitch.tcl
global_connect

# PORT BUFFERS AND ELECTRICAL REPAIR
# The test controls are constants under the mission-mode case analysis, and buffer_ports and repair_design
# skip constant nets, so the case analysis is lifted while the scan enable gets its buffers and tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
}
report_slack timing {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# PLACEMENT CHECKS
source $project_dir/flow/scripts/place_checks.tcl

write_stage place

# ROUTING ESTIMATE AND PICTURE
# A global route of the written database gives the overflow figure, and the picture shows macros and cells.
global_route -allow_congestion -verbose -congestion_iterations 20 -congestion_report_file $report_dir/place_congestion.rpt
save_image -width 800 $report_dir/place.png
