source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../common/clock_tree.tcl
load_stage spares {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $top_build/reports
file mkdir $reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# CLOCK GATES CLONED BY LOCATION
# A lane's gated registers sit beside the partitions that feed them, so one gate's sinks can span the band
# (lane B's gate had a 1.3 mm leaf). A gate whose sinks span more than the limit is cloned, one copy a column
# of the band, each with the same enable, test enable and clock, so the builder never needs a long leaf.
set gate_span_limit 400.0            ;# um
set gate_master sg13g2_slgcp_1
set clones 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $sinks {expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}}]
  set low [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $low}]
  if {$span <= $gate_span_limit} continue
  set columns [expr {int(ceil($span / $gate_span_limit))}]
  set width [expr {$span / $columns + 1e-3}]
  set groups [dict create]
  foreach iterm $sinks x $xs {
    dict lappend groups [expr {int(($x - $low) / $width)}] $iterm
  }
  set kept [lindex [lsort -integer [dict keys $groups]] 0]
  dict for {column members} $groups {
    if {$column == $kept} continue
    set name "[$inst getName]_column$column"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts [format "clock gate %s: sinks span %.0f um, %d columns" [$inst getName] $span [dict size $groups]]
}
puts "clock gate clones: $clones"
detailed_placement

# A clone's test enable joins its gate's net, which the stitch stage buffered for the gate alone, and mission
# mode holds that net constant, which repair_design skips, so the case analysis is lifted while it runs. In
# edt_top_route_6 one scan-enable net (driven by fanout8219) with four clones of u_lane_b's and u_config's gates on
# it read 2.89 ns of slew at slow on 13 SCE pins, over their 2.51 ns limit. With 20% of margin here and none at
# global route, edt_top_route_10 still read 2.75 ns on 8 of them at sign-off, so both stages repair these nets
# with 40%.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# TABLE AND PARTITION CLOCKS OFF THE TREE
# The tree builder would give the table a tree of its own, and it would balance each partition pin by the latest
# insertion of its view with chains of twenty or more buffers, which spread the top's registers by 0.6 ns. Both
# are taken off, and the trees are built for the top's registers alone.
set aligned_clocks {clk_core clk_cfg}
set table_clock ""
set partition_clocks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $weight_ram} {
    set table_clock [$inst findITerm A_CLK]
  } elseif {$master eq "edt_sector"} {
    foreach clock $aligned_clocks {
      dict lappend partition_clocks $clock [$inst findITerm $clock]
    }
  }
}
$table_clock disconnect
dict for {clock iterms} $partition_clocks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# CLOCK TREES
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
# PARTITION BRANCHES
# Each register tree gets a root buffer of its own beside its clock port, where its delay is added later. The
# partition pins get a branch of their own from the port, buffered along the band by wire length.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set register_roots [dict create]
dict for {clock iterms} $partition_clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root_buffer [odb::dbInst_create $block $buffer_master ${clock}_register_root]
  $root_buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * $row_height}]
  $root_buffer setPlacementStatus PLACED
  set register_net [odb::dbNet_create $block ${clock}_registers]
  $register_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $register_net
  }
  [$root_buffer findITerm A] connect $port_net
  [$root_buffer findITerm X] connect $register_net
  dict set register_roots $clock [$root_buffer findITerm A]

  set branch_root [odb::dbInst_create $block $buffer_master ${clock}_partition_root]
  $branch_root setLocation [$box xMin] [expr {[$box yMin] - 4 * $row_height}]
  $branch_root setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${clock}_partitions]
  $branch_net setSigType CLOCK
  [$branch_root findITerm A] connect $port_net
  [$branch_root findITerm X] connect $branch_net
  foreach iterm $iterms {
    $iterm connect $branch_net
  }
}

# PARTITION PIN DRIVERS
# The partition's views are characterized at the clock transition that the top delivers at each partition pin,
# so every pin gets a strong driver beside it, and the transition follows that cell and the pin's load alone.
# Driven from the branch, clk_cfg read up to 0.75 ns at slow and the last clk_core pin 0.28 ns against 0.20 ns
# at the others, after placement of the tree; with this driver, 0.35 and 0.07 ns.
set pin_drivers [dict create]
dict for {clock iterms} $partition_clocks {
  foreach iterm $iterms {
    set inst_name [[$iterm getInst] getName]
    lassign [splice_clock_cell $iterm [$iterm getNet] sg13g2_buf_16 ${inst_name}_${clock}_driver \
      ${inst_name}_${clock}_driver_net] driver
    dict set pin_drivers $inst_name/$clock [$driver findITerm A]
  }
}
detailed_placement

# WIRE LENGTH
# The builder left a leaf net of lane B's gated clock 1.3 mm long, whose pins then saw 230 ps of clock slew at
# typical against sign-off's 150 ps, so no clock wire may run longer than this. At 300 um the repeaters on the
# trunks added 0.4 ns of insertion and cost 0.64 ns of setup on the shift-mode scan output of the last chain.
repair_clock_nets -max_wire_length 800
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(TOP_SDC)
assign_partition_budgets

# Insertion of the partition's clk_core tree at one corner, from its timing view: minimum and maximum.
proc partition_insertion {corner} {
  set handle [open $::views/edt_sector_$corner.lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 4}]]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;"
    append pattern {\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)"}
    if {$start < 0 || ![regexp $pattern $text -> value]} {
      error "no $type on clk_core in the $corner view of edt_sector"
    }
    lappend values $value
  }
  return $values
}

# Mean insertion of the partition's registers of one clock at one corner, which its views folder gives beside
# the timing views.
proc partition_mean_insertion {clock corner} {
  set file $::views/edt_sector_clock_$corner.txt
  if {![file exists $file]} {
    error "missing $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[llength $line] == 5 && [lindex $line 0] eq $clock && [lindex $line 1] eq $corner} {
      return [lindex $line 3]
    }
  }
  error "$file gives no $clock insertion at $corner"
}

# PARTITION CLOCK ALIGNMENT
# A partition's registers land later than its pin by their mean insertion, which the view folder gives. The top
# registers' tree is delayed at its root until their mean meets the latest partition pin plus that insertion,
# and each earlier partition pin is then delayed to the same mean, all at the slow corner.
dict for {clock iterms} $partition_clocks {
  set partition_mean [partition_mean_insertion $clock slow]
  set pin_arrivals [lmap iterm $iterms {clock_arrival "[[$iterm getInst] getName]/$clock" $clock}]
  set mean [lindex [register_latencies $clock slow] 1]
  set root_delay [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $partition_mean - $mean}]
  puts [format "%s: partition pins %s ns, top registers' mean %.3f ns, root delay %.3f ns" $clock \
    [lmap value $pin_arrivals {format %.3f $value}] $mean $root_delay]
  if {$root_delay > 0} {
    set root [dict get $register_roots $clock]
    set root_pin "[[$root getInst] getName]/[[$root getMTerm] getName]"
    delay_clock_pin $root $clock [expr {[clock_arrival $root_pin $clock] + $root_delay}] sg13g2_buf_8 \
      ${clock}_register_delay 24
  }
  set mean [lindex [register_latencies $clock slow] 1]
  # The delay goes ahead of each pin's driver, whose own delay the target there leaves out.
  foreach iterm $iterms {
    set pin_name "[[$iterm getInst] getName]/$clock"
    set driver_input [dict get $pin_drivers $pin_name]
    set driver_pin "[[$driver_input getInst] getName]/[[$driver_input getMTerm] getName]"
    set driver_delay [expr {[clock_arrival $pin_name $clock] - [clock_arrival $driver_pin $clock]}]
    delay_clock_pin $driver_input $clock [expr {$mean - $partition_mean - $driver_delay}] sg13g2_buf_4 \
      "[[$iterm getInst] getName]_${clock}_delay"
  }
}
lassign [register_latencies clk_core slow] core_min core_mean core_max

# HANG THE WEIGHT TABLE CLOCK
set table_lead 0.3                 ;# ns, table clock ahead of the mean top register
hang_clock_pin $table_clock clk_core clk_core [expr {$core_mean - $table_lead}] sg13g2_buf_8 table_clock_buffer
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Both corners stay loaded: setup is repaired against the slow one, hold against both with a margin.
set hold_margin $::env(TOP_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,buffer"
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
check_placement -verbose

# CLOCK REPORT
# A partition register lands between its pin's arrival plus the smallest and plus the largest insertion of the
# partition's tree.
estimate_parasitics -placement
set clock_report [open $reports/cts_clocks.rpt w]
foreach corner {slow fast} {
  lassign [register_latencies clk_core $corner] low mean high
  lassign [partition_insertion $corner] insertion_min insertion_max
  set lines [list [format "clk_core %s: top registers %.3f to %.3f ns, mean %.3f ns" $corner $low $high $mean]]
  set all_low $low
  set all_high $high
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "edt_sector"} continue
    set pin [sta::find_pin "[$inst getName]/clk_core"]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]]
    set all_low [expr {min($all_low, $arrival + $insertion_min)}]
    set all_high [expr {max($all_high, $arrival + $insertion_max)}]
    lappend lines [format "clk_core %s: %s pin %.3f ns, registers %.3f to %.3f ns, mean %.3f ns" $corner \
      [$inst getName] $arrival [expr {$arrival + $insertion_min}] [expr {$arrival + $insertion_max}] \
      [expr {$arrival + [partition_mean_insertion clk_core $corner]}]]
  }
  lappend lines [format "clk_core %s: block insertion %.3f ns, skew %.3f ns (limits 5.1 and 0.8 ns)" $corner \
    $all_high [expr {$all_high - $all_low}]]
  foreach line $lines {
    puts $line
    puts $clock_report $line
  }
}
set line [format "weight table clock: %.3f ns at slow" \
  [clock_arrival "[[$table_clock getInst] getName]/A_CLK" clk_core]]
puts $line
puts $clock_report $line
foreach clock {clk_cfg} {
  lassign [register_latencies $clock slow] low mean high
  set line [format "%s slow: top registers %.3f to %.3f ns, mean %.3f ns" $clock $low $high $mean]
  puts $line
  puts $clock_report $line
}
close $clock_report

# TIMING REPORTS
puts [format "hold cells: %d, %.0f um2" {*}[named_cell_area hold*]]
report_slack cts {slow fast}
write_timing_reports cts {slow fast} 2

check_endpoints
check_supplies

# MISSION SETUP BUDGET FOR THE SHIFT SESSION
write_setup_budget $top_build/cts_func_budget.txt 5.0
write_db $top_build/cts.odb
