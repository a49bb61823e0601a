# Worst setup slack, setup TNS and worst hold slack at each named corner.
proc report_slack {label corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Extraction of the routed database with the platform's rules, nominal, into the database.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
}

# Worst of the rise and fall transition at a pin at one corner, in ns, or "" where the timer has none.
proc pin_slew {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set slew ""
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list $scene] max 0 4]
    if {![string is double -strict $value]} {
      return ""
    }
    set slew [expr {$slew eq "" ? $value : max($slew, $value)}]
  }
  return $slew
}

# SLOW DRIVERS
# Each driver on a setup path under the margin at slow whose output transition there is over the limit gets a
# buffer beside it that takes all of its loads, so the long wire hangs on the buffer. Returns the number of buffers.
proc buffer_slow_drivers {margin limit buffer prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [pin_slew $pin_name slow]
      if {$slew ne "" && $slew > $limit} {
        dict set drivers $pin_name $iterm
      }
    }
  }
  set added 0
  dict for {pin_name iterm} $drivers {
    set loads [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] ? [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] : [continue]}
    }]
    if {![llength $loads] || [llength [[$iterm getNet] getBTerms]]} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -load_pins $loads \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    incr added
  }
  puts "drivers over $limit ns at slow on paths under $margin ns: [dict size $drivers], $added given an $buffer"
  return $added
}

# BLOCK INPUT BUFFERS
# Each signal input of an instance of the master that is over the limit at slow gets a buffer beside it, so a
# long wire ends at that buffer's input rather than at the block's pin. Pins whose names match one of the skip
# patterns are left alone. Returns the number of buffers.
proc buffer_block_inputs {master limit buffer prefix {skip {}}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[llength [lmap pattern $skip {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} continue
      set pin_name "[$inst getName]/$pin"
      set slew [pin_slew $pin_name slow]
      if {$slew eq "" || $slew <= $limit} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $buffer -load_pins [sta::find_pin $pin_name] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
    }
  }
  puts "$master inputs over $limit ns at slow: $added, each given an $buffer"
  return $added
}

# CORNER PARASITICS
# Sign-off takes the extraction rules as nominal and scales the capacitance by 1.12 at slow and 0.88 at fast,
# so each corner gets a SPEF of its own. One SPEF for all corners put three drivers 11% over their load limit
# at slow after the ECO. The factors of adjust_rc apply to the extracted values, not to the last adjustment.
proc write_corner_spefs {stem} {
  write_spef ${stem}_typ.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${stem}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${stem}_fast.spef
}

proc read_corner_spefs {stem} {
  foreach corner {slow typ fast} {
    if {[sta::find_scene $corner] ne "NULL"} {
      read_spef -corner $corner ${stem}_$corner.spef
    }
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
# Every endpoint below the hold margin, each once.
proc hold_endpoints {margin} {
  set pins [list]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# repair_timing -hold can report an endpoint repaired and leave it below the margin, so every endpoint still
# below it gets a delay cell of its own.
proc insert_hold_cells {margin hold_cell prefix} {
  set extra 0
  foreach pin [hold_endpoints $margin] {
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

# MACRO PIN ANTENNAS
# OpenROAD's antenna check leaves out a macro pin's own wire inside the macro (its LEF's ANTENNAPARTIALMETALAREA),
# which the layout's antenna deck counts. Each macro input's ratio is read as the check's cumulative ratio on the
# unprotected layers plus that pin's own area over its gate area. Both levels give a diode to each pin over
# the limit: on u_ram0's A_ADDR[4] the flow read 148.8 and the stricter deck 224.9, about 1% over this sum.
set ::macro_antenna_limit 180.0

proc macro_pin_ratios {lef_file} {
  set channel [open $lef_file]
  set ratios [dict create]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set input 0
      set metal ""
      set gate ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION INPUT} $line]} {
      set input 1
    } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER} $line -> metal]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA ([0-9.]+)} $line -> gate]} {
    } elseif {[string trim $line] eq "END $pin"} {
      if {$input && $metal ne "" && $gate ne "" && $gate > 0} {
        dict set ratios $pin [expr {$metal / $gate}]
      }
      set pin ""
    }
  }
  close $channel
  if {![dict size $ratios]} {
    error "macro antennas: no input pin with antenna values in $lef_file"
  }
  return $ratios
}

# Worst cumulative ratio of the net at the given macro pin on the layers that no diffusion protects yet (those
# whose required cumulative ratio is the plain limit), from the verbose check. A net without a wire reads 0.
proc net_pin_ratio {net pin_label} {
  utl::redirectStringBegin
  check_antennas -net [$net getName] -verbose
  set text [utl::redirectStringEnd]
  set worst 0.0
  set seen 0
  set in_pin 0
  set last_cumulative ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> label]} {
      set in_pin [expr {$label eq $pin_label}]
      set seen [expr {$seen || $in_pin}]
      continue
    }
    if {!$in_pin} continue
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set last_cumulative $value
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required] && $last_cumulative ne ""} {
      if {$required > 0 && $required < 1000} {
        set worst [expr {max($worst, $last_cumulative)}]
      }
      set last_cumulative ""
    }
  }
  if {!$seen && [$net getWire] ne "NULL"} {
    error "macro antennas: the antenna check gave no ratio for $pin_label on the routed net [$net getName]"
  }
  return $worst
}

# Ratio of every macro input pin that has antenna values: {instance/pin net ratio iterm}.
proc macro_pin_antennas {lef_files} {
  set own [dict create]
  foreach lef_file $lef_files {
    set own [dict merge $own [macro_pin_ratios $lef_file]]
  }
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![dict exists $own $pin] || $net eq "NULL"} continue
      set label "[$inst getName]/$pin"
      lappend found [list $label $net [expr {[net_pin_ratio $net $label] + [dict get $own $pin]}] $iterm]
    }
  }
  return $found
}

# A macro input whose ratio is over the limit gets a diode beside its pin, left for place_and_route_change to
# legalise and route. Returns the number of diodes.
proc add_macro_pin_diodes {lef_files antenna_cell} {
  set limit $::macro_antenna_limit
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set added 0
  foreach entry [macro_pin_antennas $lef_files] {
    lassign $entry label net ratio iterm
    if {$ratio <= $limit} continue
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "macro_pin_diode_$added"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts [format "macro antenna: %s on %s at ratio %.1f gets %s" $label [$net getName] $ratio [$diode getName]]
    incr added
  }
  puts "macro pin diodes: $added"
  return $added
}

# Every macro input left over the limit after routing, as a warning line each; the layout's antenna deck judges.
proc report_macro_pin_antennas {lef_files} {
  set limit $::macro_antenna_limit
  set over 0
  foreach entry [macro_pin_antennas $lef_files] {
    lassign $entry label net ratio
    if {$ratio > $limit} {
      puts [format "macro antenna: %s on %s still at ratio %.1f, over %.1f" $label [$net getName] $ratio $limit]
      incr over
    }
  }
  puts "macro pins over the antenna limit: $over"
}

# SETUP BUDGET ACROSS MODES
# A hold cell added in one mode lengthens the other mode's setup paths through the same pin, which that session
# cannot time: in edt_top_route_5 an earlier shift-mode repair had put a 0.59 ns delay cell on trig_ready, the
# mission mode's worst path. Each mission session therefore writes the setup slack of every input pin and
# output port below the limit, in ns, and the shift session after it spends no more of it on hold cells than
# the margin leaves.
proc write_setup_budget {file limit} {
  set channel [open $file w]
  set written 0
  foreach object [concat [get_pins -hierarchical * -filter "direction == input"] [all_outputs]] {
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      puts $channel "[get_full_name $object] $slack"
      incr written
    }
  }
  close $channel
  puts "setup budget: $written pins below $limit ns in $file"
}

proc read_setup_budget {file} {
  set budget [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "setup budget: unreadable line in $file: $line"
    }
    dict set budget {*}$line
  }
  close $channel
  return $budget
}

# Worst delay of an inserted cell's A to X arc over the loaded corners, in ns.
proc inserted_delay {name} {
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [expr {max($delay, [get_property $edge $property])}]
    }
  }
  return $delay
}

# Takes out a cell that insert_buffer added, and gives its loads back to its input net.
proc remove_inserted_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Puts a delay cell in front of an endpoint, a pin or an output port, and returns the cell's name. An output
# port takes the cell on its whole net, which is allowed only where the port is that net's one load.
proc insert_endpoint_cell {endpoint cell name net_name} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $net_name
    set net [get_nets -of_objects $pin]
  } else {
    set port_net [[[ord::get_db_block] findBTerm $endpoint] getNet]
    set net [get_nets [$port_net getName]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      return ""
    }
    insert_buffer -buffer_cell $cell -net $net -buffer_name $name -net_name $net_name
    set net [get_nets [[[[ord::get_db_block] findBTerm $endpoint] getNet] getName]]
  }
  # insert_buffer may add a suffix to the name that it is given, so the cell is found as the endpoint's driver.
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# HOLD CELLS WITHIN THE SETUP BUDGET
# Both levels use the same delay cells, shortest first. Before routing, a shift cell may leave a mission path
# no less than the tree margin of the setup slack that the tree stage reads, because routing still moves it.
set ::shift_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::tree_setup_margin 0.3          ;# ns
# Every endpoint still below the hold margin gets delay cells of its own at its pin, so that no other
# endpoint's paths are lengthened. Each cell is tried from the shortest delay up, and it is kept only while this
# session's setup slack at the endpoint and the other mode's budget less the delay added there both stay at the
# setup margin or above. An endpoint takes up to max_cells in a row. An endpoint that the budget leaves short is
# listed, and sign-off judges it.
proc insert_budgeted_hold_cells {hold_margin setup_margin cells budget prefix {max_cells 3}} {
  set extra 0
  set short 0
  foreach endpoint [hold_endpoints $hold_margin] {
    set allowed [expr {[dict exists $budget $endpoint] ? [dict get $budget $endpoint] - $setup_margin : 1e9}]
    set added 0.0
    set count 0
    set hold ""
    while {$count < $max_cells} {
      set name ${prefix}_$extra
      set kept ""
      foreach cell $cells {
        if {$kept eq ""} {
          set name [insert_endpoint_cell $endpoint $cell $name ${prefix}_net_$extra]
          if {$name eq ""} break
        } else {
          replace_cell [get_cells $name] $cell
        }
        if {$added + [inserted_delay $name] > $allowed || [get_property [endpoint_object $endpoint] slack_max] < $setup_margin} {
          if {$kept eq ""} {
            remove_inserted_cell $name
          } else {
            replace_cell [get_cells $name] $kept
          }
          break
        }
        set kept $cell
        if {[get_property [endpoint_object $endpoint] slack_min] >= $hold_margin} break
      }
      if {$kept eq ""} break
      set delay [inserted_delay $name]
      set added [expr {$added + $delay}]
      set hold [get_property [endpoint_object $endpoint] slack_min]
      puts [format "hold cell: %s %s at %s, hold slack %.3f ns, delay %.3f ns, %.3f of %.3f ns allowed" $name $kept \
        $endpoint $hold $delay $added $allowed]
      incr extra
      incr count
      if {$hold >= $hold_margin} break
    }
    if {$count == 0} {
      puts [format "hold cell: none fits %s (setup budget %.3f ns), left to sign-off" $endpoint $allowed]
      incr short
    } elseif {$hold < $hold_margin} {
      puts [format "hold cell: %s left at %.3f ns after %d cells" $endpoint $hold $count]
      incr short
    }
  }
  puts "delay cells inserted by pin: $extra, pins left below the hold margin: $short"
}

# The timer's object for an endpoint name: a pin, or else a port.
proc endpoint_object {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    return $pin
  }
  return [get_ports $endpoint]
}
