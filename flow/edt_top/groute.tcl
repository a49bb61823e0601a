source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage cts {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $top_build/reports
file mkdir $reports
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set_routing_resources

# PARTITION DIODES
# The partition abstract carries no antenna values, so our wires into its pins and from its pins to our gates
# are not counted against the gates on the far side. Every net that enters a partition gets a diode beside the
# partition pin, and every gate that a partition drives gets one beside it.
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  incr diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edt_sector"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # Just outside the partition edge that holds the pin
      set box [$inst getBBox]
      lassign [$iterm getAvgXY] found x y
      if {$y < [$box yMin] + $dbu} {
        set y [expr {[$box yMin] - 6 * $dbu}]
      } elseif {$y > [$box yMax] - $dbu} {
        set y [expr {[$box yMax] + 2 * $dbu}]
      } elseif {$x < [$box xMin] + $dbu} {
        set x [expr {[$box xMin] - 6 * $dbu}]
      } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "partition diodes: $diodes"
global_connect
# The south strip is three rows under the sample pins, which also hold the port buffers and the shift-mode hold
# cells of the sample nets, so cells there may move further along the strip than the default allows.
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# GLOBAL ROUTE
# The stage stops on overflow, after writing the congestion report and picture.
set congestion_report $reports/groute_congestion.rpt
set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]
# The picture shows the band alone, because the partitions have no routing resource of ours below TopMetal1.
proc save_congestion {file} {
  global block dbu
  set die [$block getDieArea]
  set sector_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "edt_sector"} {
      set sector_top [expr {max($sector_top, [[$inst getBBox] yMax])}]
    }
  }
  set band [list 0 [expr {$sector_top / $dbu - 25}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  save_image -width 1200 -area $band -display_option {{Heat Maps/Routing Congestion} true} $file
}
if {$failed} {
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion_report -verbose
  save_congestion $reports/groute_congestion.png
  write_db $top_build/groute_failed.odb
  error "global route left overflow: $message"
}
save_congestion $reports/groute_congestion.png

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_slack "global route" {slow fast}

# The wire parasitics move both setup and hold, so both are repaired once more before the wires are drawn.
# Extraction read up to 34% more load than global route on long nets (645 fF against a 600 fF limit), hence the
# capacitance margin. In edt_top_route_10 extraction read setup 0.89 ns worse than global route (-0.871 against
# +0.022 ns), on long nets that weak gates drive between the arbiter and the port logic, and the ECO left
# -0.006 ns, so setup is repaired here with 0.2 ns in hand.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,buffer"
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_slack "repaired" {slow fast}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5
global_connect
check_placement -verbose

write_timing_reports groute {slow fast} 1
check_supplies
write_db $top_build/groute.odb
