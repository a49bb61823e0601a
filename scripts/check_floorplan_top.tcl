# Run as: openroad -exit -no_init -threads 2 scripts/check_floorplan_top.tcl
# with FLOORPLAN_ODB (a top database from the pins stage on) and FLOORPLAN_FLOW (flow/edt_top).
foreach name {FLOORPLAN_ODB FLOORPLAN_FLOW} {
  if {![info exists ::env($name)]} {
    puts "FLOORPLAN-TOP CHECK FAIL: $name is not set"
    exit 1
  }
}
set failures 0
set label [file rootname [file tail $::env(FLOORPLAN_ODB)]]

proc pass {item} {
  puts "PASS $item"
}

proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}

proc give_up {item detail} {
  puts "FAIL $item: $detail"
  puts "FLOORPLAN-TOP CHECK $::label FAIL: the check cannot run"
  exit 1
}

# SPECIFICATION TARGETS
# Floorplan, Block, and the top-level port table of the interface notes. The port sides are not variables of
# the flow, which writes them as patterns in its pin stage, so they are taken from the interface notes.
set spec_channel 30.0
set spec_band 300.0
set spec_ram_halo 10.0
set spec_aspect {2.9 3.1}             ;# block width over height (Outline at about 3:1)
set spec_signal_top TopMetal1
set spec_pin_side {
  clk_fe? south rst_fe?_n south fe?_valid south fe?_data* south
  clk_cfg west rst_cfg_n west ring_in west ring_shift west ring_update west ring_out east
  clk_core north rst_core_n north tag_* north trig_* north scan_* north test_mode north}
set spec_full_reach 150.0             ;# um, band cell to a full spare cluster
set spec_strip_reach 300.0            ;# um, strip cell to a strip spare cluster
set spec_tie_fanout 8
set spec_full_cells {
  inverter sg13g2_inv_* buf_8 sg13g2_buf_8 nand2 sg13g2_nand2_* nor2 sg13g2_nor2_* and2 sg13g2_and2_*
  or2 sg13g2_or2_* nand4 sg13g2_nand4_* or4 sg13g2_or4_* nor3 sg13g2_nor3_* or3 sg13g2_or3_*
  aoi21 sg13g2_a21oi_* oai21 sg13g2_o21ai_* xor2 sg13g2_xor2_* mux2 sg13g2_mux2_*}
set spec_strip_cells {buffer sg13g2_buf_* inverter sg13g2_inv_* delay sg13g2_dlygate*}

# FLOW SETTINGS
# Literal values of the floorplan stage, read from its script so that the check follows any change to them.
set flow_dir $::env(FLOORPLAN_FLOW)
proc read_text {file} {
  if {![file readable $file]} {
    give_up settings "cannot read $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
set floorplan_text [read_text $flow_dir/floorplan.tcl]
foreach name {site_width row_height margin_x core_inset_x core_inset_y channel strip_rows band_height ram_halo} {
  if {![regexp -line "^set $name (\[0-9.\]+)" $floorplan_text -> value]} {
    give_up settings "no literal setting $name in $flow_dir/floorplan.tcl"
  }
  set $name $value
}
if {![regexp -line {^check_macros \{([^\}]+)\}} $floorplan_text -> orientation]} {
  give_up settings "no macro orientations in $flow_dir/floorplan.tcl"
}
if {![regexp -line {^cut_rows -halo_width_x ([0-9.]+)} $floorplan_text -> row_halo]} {
  give_up settings "no row halo around the partitions in $flow_dir/floorplan.tcl"
}
if {![regexp -line {^set weight_ram (\S+)} [read_text $flow_dir/load.tcl] -> weight_ram]} {
  give_up settings "no weight table master in $flow_dir/load.tcl"
}
if {![regexp -line {^set_routing_layers -signal (\S+)-(\S+)} [read_text $flow_dir/place.tcl] -> \
  signal_bottom signal_top]} {
  give_up settings "no signal routing layers in $flow_dir/place.tcl"
}
foreach master [list edt_sector $weight_ram] {
  if {![dict exists $orientation $master]} {
    give_up settings "no orientation for $master in the macro check of the floorplan stage"
  }
}

# SETTINGS AGAINST THE SPECIFICATION
if {$channel > $spec_channel} {
  fail "settings/channel" "$channel um, the specification allows $spec_channel um"
}
if {$band_height != $spec_band} {
  fail "settings/band" "$band_height um, the specification gives $spec_band um"
}
if {$ram_halo < $spec_ram_halo} {
  fail "settings/ram_halo" "$ram_halo um, the specification gives $spec_ram_halo um"
}
if {$signal_top ne $spec_signal_top} {
  fail "settings/routing_layers" "signals up to $signal_top, the specification gives $spec_signal_top"
} else {
  pass "settings/routing_layers signals $signal_bottom to $signal_top"
}

# DATABASE
if {![file readable $::env(FLOORPLAN_ODB)]} {
  give_up database "no database $::env(FLOORPLAN_ODB)"
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance 0.005

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# CORE
set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
foreach side {west south east north} inset $insets expected [list $core_inset_x $core_inset_y $core_inset_x $core_inset_y] {
  if {abs($inset - $expected) > $tolerance} {
    fail "core/$side" [format "core %.3f um inside the die, the flow gives %.2f um" $inset $expected]
  }
}
if {$failures == 0} {
  pass [format "core %.2f um inside the die west and east, %.2f um south and north" $core_inset_x $core_inset_y]
}

# OUTLINE
# The requirements ask for a rectangle of about 3:1, and the specification holds the block's width over its
# height between its two bounds.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
lassign $spec_aspect aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail "outline/aspect" [format "%.2f x %.2f um is %.3f:1, outside %.1f:1 to %.1f:1" $die_width $die_height $aspect \
    $aspect_low $aspect_high]
} else {
  pass [format "outline/aspect %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
}

# PARTITIONS
# Sector order west to east, one row above the south strip, the flow's west margin and channels, and the band
# over them.
set sectors [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edt_sector"} continue
  if {![regexp {^u_sector([0-3])$} [$inst getName] -> index]} {
    fail "partitions/[$inst getName]" "not a sector instance"
    continue
  }
  dict set sectors $index $inst
}
if {[lsort [dict keys $sectors]] ne {0 1 2 3}} {
  give_up partitions "expected u_sector0 to u_sector3, found [dict size $sectors] partitions"
}
set strip_top [expr {$core_inset_y + $strip_rows * $row_height}]
set sector_y [expr {$strip_top + $row_height}]
set previous ""
foreach index {0 1 2 3} {
  set inst [dict get $sectors $index]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne [dict get $orientation edt_sector]} {
    fail "partitions/$name/orientation" "[$inst getOrient], the flow gives [dict get $orientation edt_sector]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "partitions/$name/status" "[$inst getPlacementStatus], not fixed"
  }
  set y [um [expr {[$box yMin] - [$die yMin]}]]
  if {abs($y - $sector_y) > $tolerance} {
    fail "partitions/$name/row" [format "bottom at %.3f um, one row above the south strip is %.3f um" $y $sector_y]
  }
  if {$previous eq ""} {
    set margin [um [expr {[$box xMin] - [$die xMin]}]]
    if {abs($margin - $margin_x) > $tolerance} {
      fail "partitions/$name/margin" [format "%.3f um from the west edge, the flow gives %.2f um" $margin $margin_x]
    } else {
      pass [format "partitions/%s %.2f um from the west edge, bottom at %.2f um" $name $margin $y]
    }
  } else {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$gap <= 0} {
      fail "channels/[$previous getName]-$name" [format "%.2f um, out of sector order" $gap]
    } elseif {$gap > $channel + $tolerance || $gap > $spec_channel + $tolerance} {
      fail "channels/[$previous getName]-$name" [format "%.2f um, over %.1f um" $gap [expr {min($channel, $spec_channel)}]]
    } elseif {$gap < $channel - $site_width - $tolerance} {
      fail "channels/[$previous getName]-$name" [format "%.2f um, narrower than the flow's %.1f um on the site grid" $gap $channel]
    } else {
      pass [format "channels/%s-%s %.2f um" [$previous getName] $name $gap]
    }
    if {abs([$box yMin] - [[$previous getBBox] yMin]) > 0} {
      fail "partitions/$name/row" "not level with [$previous getName]"
    }
  }
  set previous $inst
}
set east_margin [um [expr {[$die xMax] - [[[dict get $sectors 3] getBBox] xMax]}]]
if {$east_margin < $margin_x - $tolerance || $east_margin > $margin_x + $site_width + $tolerance} {
  fail "partitions/u_sector3/margin" [format "%.3f um from the east edge, the flow gives %.2f um" $east_margin $margin_x]
}
set band_bottom 0
foreach inst [dict values $sectors] {
  set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set band [um [expr {[$die yMax] - $band_bottom}]]
if {$band < $band_height - $tolerance || $band > $band_height + $row_height + $tolerance} {
  fail "band" [format "%.2f um over the partitions, the flow gives %.1f um within a row" $band $band_height]
} else {
  pass [format "band %.2f um over the partitions" $band]
}

# PLAIN CHANNELS AND THE SOUTH STRIP
# No row and no cell between the strip and the band outside the partitions, and the strip's own rows.
set strip_top_dbu [expr {round($strip_top * $micron)}]
set channel_rows 0
set strip_rows_found {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_top_dbu && [$box yMin] < $band_bottom} {
    incr channel_rows
  } elseif {[$box yMax] <= $strip_top_dbu && [lsearch $strip_rows_found [$box yMin]] < 0} {
    lappend strip_rows_found [$box yMin]
  }
}
set channel_cells 0
set partition_cells 0
set halo_dbu [expr {round($row_halo * $micron)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $strip_top_dbu && [$box yMax] <= $band_bottom} {
    incr channel_cells
    if {$channel_cells <= 5} {
      puts "  [$inst getName] lies between the south strip and the band"
    }
  }
  foreach sector [dict values $sectors] {
    set keep [$sector getBBox]
    if {[overlaps $box [expr {[$keep xMin] - $halo_dbu}] [$keep yMin] [expr {[$keep xMax] + $halo_dbu}] [$keep yMax]]} {
      incr partition_cells
    }
  }
}
if {$channel_rows || $channel_cells} {
  fail "channels/plain" "$channel_rows rows and $channel_cells cells between the south strip and the band"
} else {
  pass "channels/plain no row and no cell between the south strip and the band"
}
if {$partition_cells} {
  fail "keepouts/partitions" "$partition_cells cells over a partition or within $row_halo um of its sides"
} else {
  pass "keepouts/partitions no cell within $row_halo um of a partition"
}
if {[llength $strip_rows_found] != $strip_rows} {
  fail "strip" "[llength $strip_rows_found] rows under the partitions, the flow gives $strip_rows"
} else {
  pass "strip $strip_rows rows under the partitions"
}

# WEIGHT TABLE
# Centred in x, at the top of the band within one row of its halo, pins facing south, and its halo kept clear.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $weight_ram} {
    lappend tables $inst
  }
}
if {[llength $tables] != 1} {
  fail "table/count" "[llength $tables] instances of $weight_ram"
} else {
  set table [lindex $tables 0]
  set name [$table getName]
  set box [$table getBBox]
  set expected [dict get $orientation $weight_ram]
  if {[$table getOrient] ne $expected} {
    fail "table/orientation" "$name is [$table getOrient], the flow gives $expected"
  } else {
    pass "table/orientation $name [$table getOrient]"
  }
  if {[$table getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "table/status" "[$table getPlacementStatus], not fixed"
  }
  set offset [um [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2.0}]]
  set top_gap [um [expr {[$core yMax] - [$box yMax]}]]
  set band_gap [um [expr {[$box yMin] - $band_bottom}]]
  set failures_before_position $failures
  if {abs($offset) > $site_width} {
    fail "table/centre" [format "%.2f um from the die centre" $offset]
  }
  if {$top_gap < $ram_halo - $tolerance || $top_gap > $ram_halo + $row_height} {
    fail "table/north" [format "%.2f um under the core top, the flow gives its %.1f um halo within a row" $top_gap $ram_halo]
  }
  if {$band_gap < $ram_halo} {
    fail "table/band" [format "%.2f um over the partitions, inside its %.1f um halo" $band_gap $ram_halo]
  }
  if {$failures == $failures_before_position} {
    pass [format "table/position %s at %.2f %.2f um, %.2f um off centre, %.2f um under the core top" $name \
      [um [$box xMin]] [um [$box yMin]] $offset $top_gap]
  }

  # Signal pins on the south edge of the placed table
  set away 0
  foreach iterm [$table getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] > [$box yMin]} {
      incr away
    }
  }
  if {$away} {
    fail "table/pins" "$away signal pins of $name do not face south"
  } else {
    pass "table/pins every signal pin of $name on its south edge"
  }

  # Halo
  set halo [expr {round($ram_halo * $micron)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set margins ""
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage isSoft] || ![overlaps $keep [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set margins [list [um [expr {[$box xMin] - [$keep xMin]}]] [um [expr {[$box yMin] - [$keep yMin]}]] \
      [um [expr {[$keep xMax] - [$box xMax]}]] [um [expr {[$keep yMax] - [$box yMax]}]]]
  }
  set intruders 0
  set deepest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[overlaps $cell $x0 $y0 $x1 $y1]} {
      incr intruders
      set depth [expr {min($x1 - [$cell xMin], [$cell xMax] - $x0, $y1 - [$cell yMin], [$cell yMax] - $y0)}]
      set deepest [expr {max($deepest, $depth)}]
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the weight table's halo"
      }
    }
  }
  if {$margins eq ""} {
    fail "table/halo" "no placement blockage over $name"
  } else {
    foreach side {west south east north} margin $margins {
      if {$margin < $ram_halo - $tolerance} {
        fail "table/halo/$side" [format "the blockage reaches %.2f um %s of %s, under its %.1f um halo" \
          $margin $side $name $ram_halo]
      }
    }
  }
  if {$intruders} {
    fail "table/halo/cells" [format "%d cells inside the %.1f um halo of %s, up to %.2f um deep" $intruders \
      $ram_halo $name [um $deepest]]
  } elseif {$margins ne "" && [lindex [lsort -real $margins] 0] >= $ram_halo - $tolerance} {
    pass "table/halo $ram_halo um around $name blocked and clear"
  }
}

# PINS
# Every signal port on the edge of its interface, the sample ports under their own partition.
set failures_before_pins $failures
set ports 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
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
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr unplaced
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set found [expr {
      [$box yMin] <= [$die yMin] ? "south" :
      [$box yMax] >= [$die yMax] ? "north" :
      [$box xMin] <= [$die xMin] ? "west" :
      [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$found ne $side} {
      fail "pins/$name" "on the $found side, the specification gives $side"
    } elseif {$side eq "south"} {
      regexp {fe(\d)} $name -> index
      set keep [[dict get $sectors $index] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < [$keep xMin] || $x > [$keep xMax]} {
        fail "pins/$name" [format "at %.2f um, not under u_sector%d" [um $x] $index]
      }
    }
  }
  incr ports
}
if {$unplaced} {
  fail "pins" "$unplaced signal ports not placed"
}
if {$failures == $failures_before_pins} {
  pass "pins all $ports signal ports on their sides, sample ports under their partitions"
}

# SIGNAL LAYERS
# A routed database also has its signal wires held to the top layer of the flow.
set top_level [[[[ord::get_db] getTech] findLayer $signal_top] getRoutingLevel]
set routed 0
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in {0 1 2 3 4 5 6 7} && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
if {$high} {
  fail "layers/signal" "$high signal wire shapes above $signal_top"
} elseif {$routed} {
  pass "layers/signal no signal wire above $signal_top on $routed routed nets"
}

# SPARE CELLS
# Clusters are named spare_full_N and spare_strip_N. Reach is measured from a cell's centre to the centre of the
# bounding box of the cluster's cells. Top cells are all placed standard cells but ties, fill, diodes and the
# spares, in the band over the partitions or in the strip under them. Databases of the stages before the
# spares stage have no spares yet.
if {![regexp -line {^TOP_STAGES := (.*)$} [read_text $flow_dir/top.mk] -> stages] || "spares" ni $stages} {
  give_up spares "no spares stage in TOP_STAGES of $flow_dir/top.mk"
}
set early_stages [lrange $stages 0 [lsearch $stages spares]-1]

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set clusters [dict create]
set flop_counts [dict create]
set spare_total 0
set spare_area 0.0
set cell_area 0.0
set by_type [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[string match sg13g2_sdf* [$master getName]]} {
      dict incr flop_counts [$master getName]
    }
    continue
  }
  if {![regexp {^(spare_(full|strip)_\d+)_} $name -> cluster]} {
    fail "spares/name" "$name belongs to no cluster"
    continue
  }
  dict lappend clusters $cluster $inst
  incr spare_total
  set spare_area [expr {$spare_area + [master_area $master]}]
  dict incr by_type [$master getName]
}

if {![dict size $clusters]} {
  if {$label in $early_stages} {
    puts "note: no spare cells, as expected before the spares stage"
  } else {
    fail "spares" "no spare cells in a database from the spares stage on"
  }
} else {
  set scan_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]

  # Cluster centres and contents
  set centres [dict create full {} strip {}]
  set missing {}
  set outside 0
  set strip_top_um [um $band_bottom]
  foreach sector [dict values $sectors] {
    set strip_top_um [expr {min($strip_top_um, [um [[$sector getBBox] yMin]])}]
  }
  dict for {cluster insts} $clusters {
    regexp {^spare_(full|strip)_} $cluster -> kind
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set masters {}
    foreach inst $insts {
      set box [$inst getBBox]
      if {![$inst isPlaced]} {
        incr outside
        continue
      }
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
      set master_name [[$inst getMaster] getName]
      lappend masters $master_name
      if {$kind eq "full" ? [$box yMin] < $band_bottom : [um [$box yMax]] > $strip_top_um} {
        incr outside
      }
      if {$kind eq "strip" && ![string match sg13g2_tie* $master_name] &&
          ![llength [lmap {function pattern} $spec_strip_cells {expr {[string match $pattern $master_name] ? 1 : [continue]}}]]} {
        lappend missing "$cluster holds $master_name"
      }
    }
    dict lappend centres $kind [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set required [expr {$kind eq "full" ? [concat $spec_full_cells [list flop $scan_flop]] : $spec_strip_cells}]
    foreach {function pattern} $required {
      if {![llength [lsearch -all -glob $masters $pattern]]} {
        lappend missing "$cluster has no $function"
      }
    }
  }
  if {$outside} {
    fail "spares/placement" "$outside spare cells unplaced or outside their band or strip"
  }
  if {[llength $missing]} {
    fail "spares/contents" "[llength $missing] faults, first: [join [lrange $missing 0 4] {; }]"
  } else {
    pass "spares/contents every full cluster holds the 14 gates and a $scan_flop, every strip cluster buffers, inverters and delay cells only"
  }

  # Ties
  set untied {}
  set crowded {}
  set clock_pins 0
  foreach inst [concat {*}[dict values $clusters]] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      set ties 0
      set drivers 0
      set loads 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            incr drivers
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
              incr ties
            }
          } elseif {[$other isInputSignal]} {
            incr loads
          }
        }
      }
      if {$net eq "NULL" || $ties != 1 || $drivers != 1 || [llength [$net getBTerms]]} {
        lappend untied $pin
      } elseif {$loads > $spec_tie_fanout} {
        lappend crowded "[$net getName] ($loads loads)"
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr clock_pins
        if {$pin in $untied} {
          fail "spares/flop_clock" "$pin is not tied"
        }
      }
    }
  }
  set crowded [lsort -unique $crowded]
  if {[llength $untied]} {
    fail "spares/ties" "[llength $untied] spare inputs not on a tie cell alone, first: [lrange $untied 0 4]"
  }
  if {[llength $crowded]} {
    fail "spares/tie_fanout" "[llength $crowded] tie nets over $spec_tie_fanout loads, first: [lrange $crowded 0 4]"
  }
  if {![llength $untied] && ![llength $crowded]} {
    pass "spares/ties every spare input on a tie cell of at most $spec_tie_fanout loads, $clock_pins flop clocks among them"
  }

  # Reach
  set targets [dict create full {} strip {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    if {[llength [lmap pattern {sg13g2_tie* sg13g2_fill* sg13g2_decap* sg13g2_antenna*} {
      expr {[string match $pattern [$master getName]] ? 1 : [continue]}}]]} continue
    set box [$inst getBBox]
    set point [list [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$box yMin] >= $band_bottom} {
      dict lappend targets full $point
    } elseif {[um [$box yMax]] <= $strip_top_um} {
      dict lappend targets strip $point
    }
  }
  foreach {kind area reach} [list full band $spec_full_reach strip strip $spec_strip_reach] {
    set worst [list -1.0 "" ""]
    set beyond 0
    foreach target [dict get $targets $kind] {
      lassign $target name x y
      set nearest [list 1e12 ""]
      foreach centre [dict get $centres $kind] {
        lassign $centre cluster cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < [lindex $nearest 0]} {
          set nearest [list $distance $cluster]
        }
      }
      if {[lindex $nearest 0] > $reach} {
        incr beyond
      }
      if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list {*}$nearest $name]
      }
    }
    lassign $worst distance cluster name
    if {![llength [dict get $centres $kind]]} {
      fail "spares/reach/$area" "no $kind cluster for [llength [dict get $targets $kind]] cells"
    } elseif {$beyond} {
      fail "spares/reach/$area" [format "%d of %d cells beyond %.0f um, worst %s at %.1f um from %s" $beyond         [llength [dict get $targets $kind]] $reach $name $distance $cluster]
    } else {
      pass [format "spares/reach/%s %d cells within %.0f um of %d clusters, worst %s at %.1f um from %s" $area         [llength [dict get $targets $kind]] $reach [llength [dict get $centres $kind]] $name $distance $cluster]
    }
  }

  # Summary
  puts [format "spares: %d full clusters, %d strip clusters" [llength [dict get $centres full]] \
    [llength [dict get $centres strip]]]
  foreach {type count} [lsort -stride 2 -index 0 $by_type] {
    puts [format "  %-22s %5d" $type $count]
  }
  puts [format "spares: %d cells, %.0f um2, %.2f%% of %.0f um2 of top cells" $spare_total $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN-TOP CHECK $label FAIL: $failures failures"
  exit 1
}
puts "FLOORPLAN-TOP CHECK $label PASS"
