# Run as: openroad -exit -no_init -threads 6 scripts/check_floorplan.tcl
# with PROJECT_DIR, BUILD_DIR, CHECK_STAGE (a database in BUILD_DIR) and, for a trial, SECTOR_SETTINGS_OVERRIDE.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set open_items 0

proc pass {item} {
  puts "PASS $item"
}

proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}

proc open_item {item detail} {
  global open_items
  incr open_items
  puts "OPEN $item: $detail"
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# SPECIFICATION TARGETS
# Floorplan, Partition: the macro column from the south, each macro's orientation, pin bands of 90 to 108 um,
# u_ram1 and u_ram2 back to back, the logic strip of about 366 um, halos of 10 um and 52% utilization.
set spec_orientation {u_ram0 MX u_ram1 R0 u_ram2 MX u_ram3 R0}
set spec_halo 10.0
set spec_band 90.0
set spec_band_max 108.0
set spec_back_to_back_max 30.0
set spec_strip [expr {0.9 * 366.0}]
set spec_utilization 0.52
set spec_pin_side {
  fe_* south clk_fe south rst_fe_n south
  rd_* north sum_* north wr_* north clk_core north rst_core_n north scan_* north test_mode north
  ring_in west ring_shift west ring_update west clk_cfg west rst_cfg_n west ring_out east}
set spec_ring_corner 250.0           ;# ring pins lie this close to the north corners
set spec_signal_layers {Metal2 Metal3 Metal4 Metal5}
set spec_supply_layer TopMetal1
set spec_chains 4

# SETTINGS AGAINST THE SPECIFICATION
foreach {name orient} $spec_orientation {
  set setting [lindex $macro_slot($name) 1]
  if {$setting ne $orient} {
    fail "settings/orientation/$name" "$setting, the specification gives $orient"
  }
}
if {$macro_halo < $spec_halo} {
  fail "settings/halo" "$macro_halo um is below $spec_halo um"
}
if {$pin_band_height < $spec_band || $pin_band_height > $spec_band_max} {
  fail "settings/pin_band" "$pin_band_height um is outside $spec_band to $spec_band_max um"
}
foreach {side start end patterns} $pin_groups {
  foreach pattern $patterns {
    foreach {spec_pattern spec_side} $spec_pin_side {
      if {[string match $spec_pattern $pattern] && $spec_side ne $side} {
        fail "settings/pins/$pattern" "on the $side side, the specification gives $spec_side"
      }
    }
  }
}
if {$signal_layer_max ne "Metal5" || $signal_layer_min ni $spec_signal_layers} {
  fail "settings/routing_layers" "$signal_layer_min to $signal_layer_max, the specification gives Metal2 to Metal5"
}
if {$supply_pin_layer ne $spec_supply_layer} {
  fail "settings/supply_layer" "$supply_pin_layer, the specification gives $spec_supply_layer"
}
if {$scan_chains != $spec_chains} {
  fail "settings/chains" "$scan_chains chains, the specification gives $spec_chains"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $sample_ram_pattern [$inst getName] -> index]} {
    fail "macros/[$inst getName]" "not a sample macro"
    continue
  }
  dict set macros u_ram$index $inst
}
if {[lsort [dict keys $macros]] ne {u_ram0 u_ram1 u_ram2 u_ram3}} {
  fail "macros/count" "found [dict keys $macros]"
} else {
  set previous ""
  set column_x ""
  foreach name {u_ram0 u_ram1 u_ram2 u_ram3} {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ne [dict get $spec_orientation $name]} {
      fail "macros/orientation/$name" "$orient, the specification gives [dict get $spec_orientation $name]"
    } else {
      pass "macros/orientation/$name $orient"
    }
    if {$column_x eq ""} {
      set column_x [$box xMin]
    } elseif {[$box xMin] != $column_x} {
      fail "macros/column/$name" "not in one column with u_ram0"
    }
    if {[um [expr {[$box xMin] - [$core xMin]}]] > 2 * $spec_halo} {
      fail "macros/west/$name" "[um [expr {[$box xMin] - [$core xMin]}]] um from the west core edge"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box yMin] - [[[dict get $macros $previous] getBBox] yMax]}]]
      if {$name eq "u_ram2"} {
        if {$gap < 2 * $spec_halo || $gap > $spec_back_to_back_max} {
          fail "channels/$previous-$name" "$gap um, back to back needs [expr {2 * $spec_halo}] to $spec_back_to_back_max um"
        } else {
          pass "channels/$previous-$name back to back, $gap um"
        }
      } elseif {$gap < $spec_band || $gap > $spec_band_max + 3.78} {
        fail "channels/$previous-$name" "pin band of $gap um, outside $spec_band to $spec_band_max um and a row"
      } else {
        pass "channels/$previous-$name pin band, $gap um"
      }
    }
    set previous $name
  }
  set strip [um [expr {[$core xMax] - [[[dict get $macros u_ram0] getBBox] xMax] - $spec_halo * $micron}]]
  if {$strip < $spec_strip} {
    fail "channels/strip" "logic strip of $strip um, below $spec_strip um"
  } else {
    pass "channels/strip $strip um"
  }
}

# KEEP-OUTS AND UTILIZATION
set halo_boxes {}
set macro_area 0.0
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set halo [expr {$spec_halo * $micron}]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  lappend halo_boxes [list $x0 $y0 $x1 $y1]
  set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  foreach halo_box $halo_boxes {
    lassign $halo_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in a macro keep-out"
      }
    }
  }
}
if {$intruders} {
  fail "keepouts" "$intruders cells inside the $spec_halo um macro halos"
} else {
  pass "keepouts no cell inside the $spec_halo um macro halos"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placeable [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $placeable}]
set figures [format "%.1f%% (%.0f um2 of cells over %.0f um2 placeable)" [expr {100 * $utilization}] \
  [expr {$cell_area / $micron / $micron}] [expr {$placeable / $micron / $micron}]]
if {$utilization > $spec_utilization} {
  fail "utilization" "$figures, above [expr {100 * $spec_utilization}]%"
} else {
  pass "utilization $figures"
}

# PINS
set failures_before_pins $failures
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $spec_supply_layer} {
          fail "pins/$name" "supply pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern expected} $spec_pin_side {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    fail "pins/$name" "has no side in the specification"
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {
      [$box yMin] <= [$die yMin] ? "south" :
      [$box yMax] >= [$die yMax] ? "north" :
      [$box xMin] <= [$die xMin] ? "west" :
      [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$found ne $side} {
      fail "pins/$name" "on the $found side, the specification gives $side"
    } elseif {[$layer getName] ni $spec_signal_layers} {
      fail "pins/$name" "on [$layer getName]"
    } elseif {[dict size $macros] == 4} {
      set column_east [[[dict get $macros u_ram0] getBBox] xMax]
      if {$side eq "south" && $x > $column_east} {
        fail "pins/$name" "south pin east of the macro column"
      } elseif {$side eq "north" && $x < $column_east} {
        fail "pins/$name" "north pin west of the logic strip"
      } elseif {$side in {west east} && [um [expr {[$die yMax] - $y}]] > $spec_ring_corner} {
        fail "pins/$name" "[um [expr {[$die yMax] - $y}]] um from the north corner"
      }
    }
  }
}
if {$failures == $failures_before_pins} {
  pass "pins every port on its side and layer"
}

# ROUTING LAYERS
# Signal wires are judged by the sign-off routing check once they exist. Here the supply stays at or below
# TopMetal1, and signal pins were checked above.
set high 0
set supply_level [[[[ord::get_db] getTech] findLayer $spec_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "layers/supply" "$high supply shapes above $spec_supply_layer"
} else {
  pass "layers/supply no supply shape above $spec_supply_layer"
}

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match $scan_flop_pattern $cell]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match sg13g2_df* $cell]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "scan/replaced" "[llength $plain] flops are not scan flops"
} else {
  pass "scan/replaced all [llength $scan_flops] flops are scan flops"
}

# Follows a chain from its scan_in port to its scan_out port through buffers.
proc next_element {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_element [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set domain_of [dict create]
foreach clock {clk_fe clk_core clk_cfg} {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] "$clock $edge"
    }
  }
}

set stitched 0
set seen [dict create]
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements [next_element $net]
  if {![llength $elements]} {
    continue
  }
  incr stitched
  set flops 0
  set previous_domain ""
  set previous_flop ""
  set after_latch 0
  while {[llength $elements] == 1} {
    set inst [lindex $elements 0]
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} {
      set after_latch 1
    } else {
      if {[dict exists $seen $name]} {
        fail "scan/chain$chain" "$name is in two chains"
        break
      }
      dict set seen $name $chain
      incr flops
      set domain [dict get $domain_of $name]
      if {$previous_domain ne "" && $domain ne $previous_domain && !$after_latch} {
        fail "scan/chain$chain/lockup" "no lockup latch between $previous_flop and $name"
      }
      set previous_domain $domain
      set previous_flop $name
      set after_latch 0
    }
    set out [$inst findITerm Q]
    if {[$out getNet] eq "NULL"} {
      set elements {}
      break
    }
    set last_net [$out getNet]
    set elements [next_element $last_net]
  }
  if {[llength $elements] > 1} {
    fail "scan/chain$chain" "branches after $previous_flop"
  } elseif {![reaches_port $last_net "scan_out\[$chain\]"]} {
    fail "scan/chain$chain" "does not end on scan_out\[$chain\]"
  } elseif {!$after_latch} {
    fail "scan/chain$chain/end" "ends on $previous_flop, not on a lockup latch"
  } elseif {[string match *stage1_q* $previous_flop]} {
    fail "scan/chain$chain/end" "ends on the synchronizer stage $previous_flop"
  } else {
    pass "scan/chain$chain $flops flops, ends in a lockup latch after $previous_flop"
  }
}
if {$stitched == 0} {
  open_item "scan/chains" "not stitched yet"
} elseif {[dict size $seen] != [llength $scan_flops]} {
  fail "scan/coverage" "[dict size $seen] of [llength $scan_flops] scan flops are on a chain"
} else {
  pass "scan/coverage every scan flop is on one of $stitched chains"
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failures, $open_items open"
  exit 1
} elseif {$open_items} {
  puts "FLOORPLAN CHECK OPEN: $open_items open items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
