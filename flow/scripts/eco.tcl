source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
set ::clock_tree_built 1
set eco_mode $::env(ECO_MODE)
set eco_hold_margin 0.03             ;# ns, it left nothing at sign-off on other blocks of this kit

# The mission session starts from the balanced routed database, the shift session from the mission ECO's
# database. Both use the flow's own extraction, because the sign-off extraction needs the final database this
# stage makes.
read_corners
if {$eco_mode eq "func"} {
  read_db $build_dir/balance.odb
} else {
  read_db $build_dir/eco.odb
}
source $platform_dir/setRC.tcl
read_constraints $project_dir/constraints/edt_sector.$eco_mode.sdc
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# PARASITICS
if {$eco_mode eq "func"} {
  read_spef $build_dir/balance.spef
} else {
  read_spef $build_dir/eco.spef
}

report_slack "$eco_mode before ECO" {slow fast}
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_${eco_mode}_hold_before.rpt

# HOLD REPAIR
# Only hold is repaired, so that the change stays small enough for an incremental route.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set masters [record_masters]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

insert_hold_cells $eco_hold_margin $hold_cell eco_hold_$eco_mode

# MACRO PIN ANTENNAS
# The router's antenna check leaves out each sample macro pin's own wire inside the macro, which the layout's
# antenna deck counts: u_ram0's A_ADDR[4] read 148.8 in the flow and 224.9 on the stricter deck. Pins over the
# limit with that wire added get a diode beside them in the mission session, routed with the hold cells.
set macro_lefs [list $sram_dir/lef/$sample_ram_master.lef]
set macro_antenna_limit 180.0        ;# the stricter deck read 1% over this sum
if {$eco_mode eq "func"} {
  add_macro_pin_diodes $macro_lefs $antenna_cell $macro_antenna_limit
}
place_and_route_change $masters $report_dir/eco_$eco_mode $antenna_cell
report_macro_pin_antennas $macro_lefs $macro_antenna_limit

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/eco.odb

# EXTRACTED SLACK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_slack "$eco_mode after ECO" {slow fast}
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_${eco_mode}_hold_after.rpt
