source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
set eco_mode $::env(ECO_MODE)
set eco_hold_margin 0.03             ;# ns, it left nothing at sign-off on other blocks of this kit

# The mission session starts from the routed database, the shift session from the mission ECO's database.
# Both use the flow's own extraction, because the sign-off extraction needs the final database this stage makes.
read_corners
if {$eco_mode eq "func"} {
  read_db $build_dir/route.odb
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
  read_spef $build_dir/route.spef
} else {
  read_spef $build_dir/eco.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner [sta::time_sta_ui $setup] \
      [sta::time_sta_ui $hold]]
  }
}
report_slack "$eco_mode before ECO"
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_${eco_mode}_hold_before.rpt

# HOLD REPAIR
# Only hold is repaired, so that the change stays small enough for an incremental route.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
foreach inst [$block getInsts] {
  set old_master($inst) [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

# Pins that the repair leaves get a delay cell of their own.
set hold_pins [list]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -slack_max 0.0] {
  lappend hold_pins [get_full_name [get_property $path endpoint]]
}
set extra 0
foreach pin [lsort -unique $hold_pins] {
  insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name eco_hold_$extra \
    -net_name eco_hold_net_$extra
  incr extra
}
puts "delay cells inserted by pin: $extra"

# CHANGED CELLS
set changed [list]
foreach inst [$block getInsts] {
  if {![info exists old_master($inst)] || $old_master($inst) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "new or resized cells: [llength $changed]"
if {[llength $changed]} {
  # PLACEMENT
  # Unchanged cells are locked, so that only new and resized cells move.
  set locked [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTE
  # Every signal net on a changed cell loses its wires, so the router rebuilds it from the new guides.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $report_dir/eco_${eco_mode}_congestion.rpt
  detailed_route -output_drc $report_dir/eco_${eco_mode}_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas -report_file $report_dir/eco_${eco_mode}_antennas.rpt] && $rounds < 3} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $report_dir/eco_${eco_mode}_drc.rpt -verbose 1
    incr rounds
  }
} else {
  global_route -end_incremental
}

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
report_slack "$eco_mode after ECO"
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_${eco_mode}_hold_after.rpt
