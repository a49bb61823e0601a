source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set eco_mode $::env(ECO_MODE)
set eco_hold_margin 0.03             ;# ns
set eco_setup_margin 0.03            ;# ns
set budget_file $top_build/eco_func_budget.txt

# The mission session starts from the routed database, the shift session from the mission ECO's database, and
# both read the flow's own extraction. The earlier repairs loaded only the slow and fast corners, and the
# clk_cfg to clk_core paths of shift read -0.034 ns at typical, so all three corners are loaded here.
# A second mission round starts from the first round's database and extraction, because the first round's
# repairs see the route stage's wires only: in edt_top_route_15 it left -0.259 ns behind an sg13g2_xnor2_1 with
# 0.97 ns of transition on a net that it had not rebuilt.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_mode eq "func" && $eco_round == 1} {
  load_stage route {slow typ fast} $::env(TOP_SDC) 1 $top_build/route
} elseif {$eco_mode eq "func"} {
  load_stage eco {slow typ fast} $::env(TOP_SDC) 1 $top_build/eco
} else {
  load_stage eco {slow typ fast} $::env(TOP_SHIFT_SDC) 1 $top_build/eco
}
# New cells and nets of a second round get names of their own.
set round_suffix [expr {$eco_round == 1 ? "" : "_$eco_round"}]
set block [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

report_slack "$eco_mode round $eco_round before ECO" {slow typ fast}
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $reports/eco_${eco_mode}_hold_before.rpt

# REPAIR
# Only slew, load, setup and hold are repaired, so that the change stays small enough for an incremental route.
set_routing_resources
remove_fillers
set masters [record_masters]
global_route -start_incremental

# The typical corner has its own pin limits (64 fF on the table's read data), which the earlier repairs never
# loaded, so slew and load are repaired once more on the extracted wires first. Setup is repaired by sizing and
# buffering only, so that no hold cell is taken out: extraction put the trig_ready path, which carries a hold
# cell for its 0.4 ns minimum input delay, 0.138 ns short at slow.
# In shift, hold is repaired only by a delay cell at each endpoint's own pin, within the mission mode's setup
# budget, because repair_timing -hold puts its cells where they serve most endpoints, on paths that mission mode
# times with less slack than shift does.
if {$eco_mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  # The partition's views hold at the transition that their own constraints give each data pin, from an
  # sg13g2_buf_4, so a weak or distant top driver at a partition input makes flat timing slower inside the
  # partition than the views say: in edt_top_route_6 the sg13g2_buf_1 after scan_in[2] gave u_sector0/scan_in[0]
  # 0.288 ns at slow, and flat timing read 0.088 ns less setup slack there than the views; the read address and tap
  # nets from the arbiter's registers reached the partitions at 0.5 to 0.95 ns. Each partition input above the
  # limit at slow gets an sg13g2_buf_4 of its own beside the pin, as the views assume. The limit of 0.10 ns
  # also takes the fe_data pins that hold delay cells after the port buffers leave with a slow ramp.
  buffer_block_inputs edt_sector 0.10 sg13g2_buf_4 partition_input$round_suffix {clk_*}
  # Extraction read long nets that weak gates drive between the arbiter and the port logic up to 0.9 ns slower
  # than global route (an sg13g2_o21ai_1 into 480 um of wire took 1.62 ns with 2.06 ns of transition in
  # edt_top_route_10), and repair_timing cannot buffer them here, since it has no estimate of the new nets
  # (EST-0027): the ECO left -0.615 ns. Each driver over 0.4 ns of transition at slow on a path under 0.3 ns gets
  # an sg13g2_buf_8 beside it (26 drivers in edt_top_route_12). The timer keeps the old wire on the driver's net until the
  # extraction at the end of this session, so the repairs below still see the old delays of those nets.
  buffer_slow_drivers 0.3 0.4 sg13g2_buf_8 slow_driver$round_suffix
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup,swap,buffer"
  repair_timing -hold -hold_margin $eco_hold_margin
  set budget [dict create]
} else {
  set budget [read_setup_budget $budget_file]
}

# In shift the repair added nothing to the eight scale copy pins at -0.005 ns, though it reported them repaired.
insert_budgeted_hold_cells $eco_hold_margin $eco_setup_margin $::shift_hold_cells $budget eco_hold_$eco_mode$round_suffix

# LOAD LIMITS ON THE EXTRACTED WIRES
# repair_design estimates the nets that it builds without wires (EST-0027), and sign-off found three drivers over
# their load limit at slow (332.7 fF against 300 fF), so each driver over its limit on the corner SPEFs takes the
# next drive strength of its cell.
proc next_size {master_name} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name -> stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $stem$bigger] ne "NULL"} {
      return $stem$bigger
    }
  }
  return ""
}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
# A macro output cannot grow, so its loads get a buffer of their own instead.
set upsized 0
set buffered 0
foreach line [split $capacitance_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_load_buffer_$eco_mode${round_suffix}_$buffered \
      -net_name eco_load_net_$eco_mode${round_suffix}_$buffered
    incr buffered
    continue
  }
  set bigger [next_size [$master getName]]
  if {$bigger eq ""} {
    error "load limit: no larger cell than [$master getName] for $pin_name"
  }
  replace_cell $cell $bigger
  incr upsized
}
puts "drivers upsized for their load: $upsized, macro outputs buffered: $buffered"

# MACRO PIN ANTENNAS
# The router's antenna check leaves out the weight table's own wire inside each input pin, which the layout's
# antenna deck counts, so in the mission session a pin over the limit with that wire added gets a diode beside
# it (as in the partition), and the pins are read again once routed.
set macro_lefs [list $sram/lef/$weight_ram.lef]
if {$eco_mode eq "func" && $eco_round == 1} {
  add_macro_pin_diodes $macro_lefs sg13g2_antennanp
}
place_and_route_change $masters $reports/eco_$eco_mode sg13g2_antennanp
if {$eco_mode eq "func"} {
  report_macro_pin_antennas $macro_lefs
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $top_build/eco.odb

# EXTRACTED SLACK
extract_routed
write_corner_spefs $top_build/eco
read_corner_spefs $top_build/eco
report_slack "$eco_mode round $eco_round after ECO" {slow typ fast}
if {$eco_mode eq "func"} {
  write_setup_budget $budget_file 5.0
}
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $reports/eco_${eco_mode}_hold_after.rpt
