# Worst setup and hold slack at each loaded corner.
proc report_slack {label corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Master name of every instance, so that the cells an ECO adds or resizes can be found afterwards.
proc record_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

# HOLD PINS LEFT BY THE REPAIR
# repair_timing -hold can report an endpoint repaired and leave it below the margin, so every endpoint still
# below it gets a delay cell of its own.
proc insert_hold_cells {margin hold_cell prefix} {
  set hold_pins [list]
  foreach path [find_timing_paths -path_delay min -group_path_count 20 -slack_max $margin] {
    lappend hold_pins [get_full_name [get_property $path endpoint]]
  }
  set extra 0
  foreach pin [lsort -unique $hold_pins] {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name ${prefix}_$extra \
      -net_name ${prefix}_net_$extra
    incr extra
  }
  puts "delay cells inserted by pin: $extra"
}

# PLACE AND ROUTE THE CHANGE
# Unchanged cells are locked, so that only new and resized cells move. Every signal net on a changed cell loses
# its wires, so the router rebuilds it from the new guides. Must follow global_route -start_incremental.
proc place_and_route_change {masters report_stem antenna_cell} {
  set block [ord::get_db_block]
  set changed [list]
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "new or resized cells: [llength $changed]"
  if {![llength $changed]} {
    global_route -end_incremental
    return
  }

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
  global_route -end_incremental -congestion_report_file ${report_stem}_congestion.rpt
  detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas -report_file ${report_stem}_antennas.rpt] && $rounds < 3} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1
    incr rounds
  }
}
