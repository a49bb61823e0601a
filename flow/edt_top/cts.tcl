source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../common/clock_tree.tcl
load_stage stitch {slow fast}

set block [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# WEIGHT TABLE CLOCK OFF THE TREE
# The tree builder would give the table a tree of its own. Its clock pin is taken off and hung on the register
# tree afterwards, a little early, which the read data path needs more than the table inputs.
set table_clock ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $weight_ram} {
    set table_clock [$inst findITerm A_CLK]
  }
}
$table_clock disconnect

# CLOCK TREES
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most. The
# partitions stay on clk_core, so the builder balances their pins against the top's registers by the insertion
# delay that their timing views give.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -distance_between_buffers 150 -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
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

# HANG THE WEIGHT TABLE CLOCK
lassign [register_latencies clk_core slow] core_min core_mean core_max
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
    lappend lines [format "clk_core %s: %s pin %.3f ns, registers %.3f to %.3f ns" $corner [$inst getName] $arrival \
      [expr {$arrival + $insertion_min}] [expr {$arrival + $insertion_max}]]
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
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 > $reports/cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 2 -digits 3 -fields {fanout cap slew} \
    >> $reports/cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

check_endpoints
check_supplies
write_db $top_build/cts.odb
