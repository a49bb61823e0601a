source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_stage place
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set micron [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, balanced by their Liberty insertion delay. Their
# clock pins are taken off before the tree is built and hung on the register tree afterwards, early on purpose.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sample_ram_master} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREES
# Routing the tree around the macro column left eight clk_fe registers in the upper pin band 0.3 ns late, for
# 0.70 ns of skew. Built across the column and legalized afterwards, the skew is 0.43 ns.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] -no_obstruction_aware -repair_clock_nets \
  -apply_ndr none
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Clock arrival at a pin at the slow corner, ns, from the latest rising edge.
proc clock_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock slow rise]
  if {![dict exists $edges $key]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $edges $key]]
}

# Register latencies of one clock at one corner, ns: minimum, mean and maximum.
proc register_latencies {clock corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners $corner]} {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Nets of the buffered tree below a clock port, each with its driver pin and its load count. Clock gates end
# the search, because a macro must never hang behind a gate.
proc tree_nets {port} {
  global block
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm X] getNet]
      if {$out_net ne "NULL"} {
        lappend queue $out_net
      }
    }
    if {$driver ne ""} {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}

# HANG THE MACRO CLOCK PINS
# Each pin gets its own buffer beside it, fed from the net of the register tree that lands the pin's arrival on
# its target. Candidates are tried nearest to the target first, and the best one measured is kept.
set hang_count 0
proc hang_macro_pin {iterm clock port target} {
  global block macro_clock_buffer micron hang_count
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found pin_x pin_y

  set candidates {}
  foreach item [tree_nets $port] {
    lassign $item net driver loads
    if {$loads >= 8} continue
    set arrival [clock_arrival $driver $clock]
    if {$arrival eq ""} continue
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
    # A buffer and a long wire add about 0.15 ns and 0.2 ns/mm at the slow corner. Near drivers are preferred,
    # because the wire to the buffer loads the tree.
    set predicted [expr {$arrival + 0.15 + 0.0002 * $distance}]
    lappend candidates [list [expr {abs($predicted - $target) + 0.0003 * $distance}] $net $driver]
  }

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate error net driver
    set name "macro_clock_buffer_$hang_count"
    incr hang_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $iterm connect $out_net
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name $clock]
    set miss [expr {abs($arrival - $target)}]
    puts [format "hang %s on %s: arrival %.3f ns, target %.3f ns" $pin_name [$net getName] $arrival $target]
    if {$best eq "" || $miss < [lindex $best 0]} {
      if {$best ne ""} {
        lassign $best old_miss old_buffer old_net
        odb::dbInst_destroy $old_buffer
        odb::dbNet_destroy $old_net
      }
      set best [list $miss $buffer $out_net]
    } else {
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      $iterm connect [lindex $best 2]
    }
    if {$miss < 0.05} break
  }
  if {$best eq ""} {
    error "no tree net found for $pin_name"
  }
  $iterm connect [lindex $best 2]
  return [lindex $best 0]
}

lassign [register_latencies clk_core slow] core_min core_mean core_max
lassign [register_latencies clk_fe slow] fe_min fe_mean fe_max
set read_target [expr {$core_mean - $read_clock_lead}]
set write_target [expr {$fe_max - $write_clock_window}]
foreach item $macro_clock_pins {
  lassign $item iterm port
  if {$port eq "clk_core"} {
    hang_macro_pin $iterm clk_core $port $read_target
  } else {
    hang_macro_pin $iterm clk_fe $port $write_target
  }
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup first at the slow corner, then hold at both corners with a margin. The delay cells are slow to switch,
# so slew is repaired once more after them.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
repair_design
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
set clock_report [open $report_dir/cts_clocks.rpt w]
foreach clock {clk_core clk_fe clk_cfg} {
  foreach corner {slow fast} {
    lassign [register_latencies $clock $corner] low mean high
    set line [format "clock %s %s: insertion %.3f ns, mean %.3f ns, skew %.3f ns" $clock $corner $high $mean \
      [expr {$high - $low}]]
    puts $line
    puts $clock_report $line
  }
}
foreach item $macro_clock_pins {
  lassign $item iterm port
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set clock [expr {$port eq "clk_core" ? "clk_core" : "clk_fe"}]
  set line [format "macro %s: %.3f ns at slow" $pin_name [clock_arrival $pin_name $clock]]
  puts $line
  puts $clock_report $line
}
close $clock_report

set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    incr hold_cells
  }
}
puts [format "hold cells: %d, %.0f um2" $hold_cells $hold_area]

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 \
    > $report_dir/cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format end -digits 3 \
    > $report_dir/cts_hold_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 3 >> $report_dir/cts_hold_$corner.rpt
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

write_stage cts
