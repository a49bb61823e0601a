source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
set eco_mode $::env(ECO_MODE)
# In edt_sector_route_4 a margin of 0.03 ns left the worst hold at +0.008 ns at sign-off (shift, fast), so
# the flow's extraction read that path about 0.02 ns more hopefully than sign-off's; this margin leaves 0.02 ns.
set eco_hold_margin 0.04             ;# ns
set eco_setup_margin 0.03            ;# ns
set budget_file $build_dir/eco_func_budget.txt

# The mission session starts from the balanced routed database, the shift sessions from the mission ECO's
# database. All use the flow's own extraction, because the sign-off extraction needs the final database this
# stage makes. Shift is repaired in one session a corner, because with both corners loaded the port budgets
# count from one register, the one nearest the mean over both corners, and not from each corner's own.
set eco_corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : ""}]
set eco_corners [expr {$eco_corner eq "" ? {slow fast} : [list $eco_corner]}]
set eco_label [join [concat $eco_mode $eco_corner] _]
read_corners $eco_corners
if {$eco_mode eq "func"} {
  read_db $build_dir/balance.odb
} else {
  read_db $build_dir/eco.odb
}
source $platform_dir/setRC.tcl

# PARASITICS AND CONSTRAINTS
# Each corner reads its own scaling of the extraction, as sign-off does, and before the constraints, whose port
# budgets take as reference the register nearest the mean arrival that the parasitics give. Read the other way
# round, the shift session took u_write.frame_data[0] at 0.750 ns for a mean of 0.728 ns at fast, and read hold
# at the sample inputs 0.06 ns better than sign-off, which failed 14 of them by up to 0.020 ns.
if {$eco_mode eq "func"} {
  read_corner_spefs $build_dir/balance
} else {
  read_corner_spefs $build_dir/eco
}
read_constraints $project_dir/constraints/edt_sector.$eco_mode.sdc
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

report_slack "$eco_label before ECO" $eco_corners
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/eco_${eco_label}_hold_before.rpt

# HOLD REPAIR
# Only hold is repaired, so that the change stays small enough for an incremental route. In shift, hold is
# repaired only by delay cells at each endpoint's own pin, within the mission session's setup budget, because
# repair_timing -hold puts its cells where they serve most endpoints, on paths that mission mode may time with
# less slack than shift does.
set_routing_resources
remove_fillers
set masters [record_masters]
global_route -start_incremental
if {$eco_mode eq "func"} {
  # repair_design has no estimate to work from in this session (EST-0027), and a write data pin of u_ram2 behind
  # 500 um of wire from its register in the lower band read 0.611 ns against its 0.595 ns limit at sign-off, which
  # scales the slow capacitance by 1.12 over this extraction. Every macro input over three quarters of that limit
  # gets a buffer beside it.
  buffer_block_inputs $sample_ram_master 0.45 sg13g2_buf_4 macro_input {A_CLK B_CLK}
  repair_timing -hold -hold_margin $eco_hold_margin
  insert_hold_cells $eco_hold_margin $hold_cell eco_hold_$eco_mode
} else {
  insert_budgeted_hold_cells $eco_hold_margin $eco_setup_margin $::shift_hold_cells [read_setup_budget $budget_file] \
    eco_hold_$eco_label
}

# MACRO PIN ANTENNAS
# Pins over the limit with the macro's own wire added get a diode beside them in the mission session, routed
# with the hold cells, and the pins are read again once routed. The shift session adds no diode and so scans
# none.
set macro_lefs [list $sram_dir/lef/$sample_ram_master.lef]
if {$eco_mode eq "func"} {
  add_macro_pin_diodes $macro_lefs $antenna_cell
}
place_and_route_change $masters $report_dir/eco_$eco_label $antenna_cell
if {$eco_mode eq "func"} {
  report_macro_pin_antennas $macro_lefs
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/eco.odb

# EXTRACTED SLACK
extract_routed
write_corner_spefs $build_dir/eco
read_corner_spefs $build_dir/eco
report_slack "$eco_label after ECO" $eco_corners
if {$eco_mode eq "func"} {
  write_setup_budget $budget_file 5.0
}
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/eco_${eco_label}_hold_after.rpt
