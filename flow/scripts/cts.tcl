source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
read_stage place
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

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

# CLOCK INVERTERS AT THEIR SINKS
# Synthesis clocks the falling-edge ring flops through an inverter, which the tree takes as a sink. The placer
# put the clk_cfg one 280 um from its two loads, next to where the port had been, and its wire gave 240 ps of
# clock slew at typical. Each such inverter moves to the centre of its loads.
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set clock_loads [lmap iterm $loads {expr {[[$iterm getMTerm] getName] in {CLK GATE_N} ? $iterm : [continue]}}]
  if {![llength $clock_loads] || [llength $clock_loads] != [llength $loads]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  puts "clock inverter [$inst getName] moved to its [llength $loads] loads"
}

# ROOT BUFFER AT EACH CLOCK PIN
# Each clock port drives one buffer placed at its pin, which takes every load the port had. The top then sees
# one input and a short wire at each partition clock pin, not the partition's wire to the tree's first buffers
# and the cells spliced onto it later (Partition views, in the specification).
foreach port $root_buffer_ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clock_root_$port]
  set root_net [odb::dbNet_create $block clock_root_${port}_net]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  # At the pin, drawn one row inside the core so that legalization moves it little.
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts "root buffer of $port: [llength $loads] loads moved behind [$root getName]"
}
detailed_placement
foreach port $root_buffer_ports {
  set root [$block findInst clock_root_$port]
  set pin_box [[$block findBTerm $port] getBBox]
  lassign [$root getLocation] x y
  set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
  puts [format "root buffer of %s: %.1f um from its pin" $port $distance]
  if {$distance > $root_buffer_distance} {
    error [format "root buffer of %s lies %.1f um from its pin, over %.1f um" $port $distance $root_buffer_distance]
  }
  $root setPlacementStatus FIRM
}

# PROPAGATED CLOCKS
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

lassign [register_latencies clk_core slow] core_min core_mean core_max
lassign [register_latencies clk_fe slow] fe_min fe_mean fe_max
set read_target [expr {$core_mean - $read_clock_lead}]
set write_target [expr {$fe_max - $write_clock_window}]

# HANG THE MACRO CLOCK PINS
foreach item $macro_clock_pins {
  lassign $item iterm port
  if {$port eq "clk_core"} {
    hang_clock_pin $iterm clk_core $port $read_target $macro_clock_buffer macro_clock_buffer
  } else {
    hang_clock_pin $iterm clk_fe $port $write_target $macro_clock_buffer macro_clock_buffer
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

puts [format "hold cells: %d, %.0f um2" {*}[named_cell_area hold*]]

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 \
    > $report_dir/cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format end -digits 3 \
    > $report_dir/cts_hold_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 3 >> $report_dir/cts_hold_$corner.rpt
}
report_slack timing {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

# MISSION SETUP BUDGET FOR THE SHIFT SESSION
write_setup_budget $build_dir/cts_func_budget.txt 5.0

write_stage cts
