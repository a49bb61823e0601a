source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1

# Release 2.0's final top is read from its own build folder, and everything is written to the ECO's.
load_stage final {slow fast} "" 0
set top_build $::env(ECO_BUILD)
set reports $top_build/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set max_fanout 8
set prefix eco_full_scale

read_corner_spefs $::env(TOP_BUILD)/eco
report_slack "release 2.0" {slow fast}

# NETLIST QUERIES
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc fanout {net} {
  return [llength [input_loads $net]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [master_of $inst]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [master_of $inst]]
}

# The Q net of the one register whose name matches the pattern.
proc register_net {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [[[lindex $found 0] findITerm Q] getNet]
}

# The record bits whose register D pins the net reaches through at most depth gates, as a sorted list. Any other
# register input reached adds "other"; scan data and scan enable pins are not followed.
proc record_bits {net depth} {
  set bits [dict create]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst]} {
      if {$pin in {SCD SCE}} continue
      if {$pin eq "D" && [regexp {^u_records\.(g_slot\\\[\d+\\\]\.record_q|trig_record)\\\[(\d+)\\\]} \
            [$inst getName] -> kind bit]} {
        dict set bits $bit 1
      } else {
        dict set bits other 1
      }
      continue
    }
    if {$depth == 0} {
      dict set bits other 1
      continue
    }
    foreach bit [record_bits [output_net $inst] [expr {$depth - 1}]] {
      dict set bits $bit 1
    }
  }
  return [lsort [dict keys $bits]]
}

# The net and every net that non-inverting buffers drive from it.
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_register $inst] && [is_buffer $inst]} {
      lappend copies {*}[buffered_copies [output_net $inst]]
    }
  }
  return $copies
}

# Location in um of a pin, or of an instance's origin.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A new input on a signal is taken from the copy of it (the net or a buffered copy) nearest to the place of the
# new gate among those below the fanout limit, so no existing net goes over it.
proc tap {net xy} {
  set best ""
  set best_distance 1e12
  foreach copy [buffered_copies $net] {
    if {[fanout $copy] >= $::max_fanout} continue
    lassign [pin_xy [driver_iterm $copy]] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] has room for another load"
  }
  return $best
}

# NEW GATES
# Each gate is created at the given point and placed legally later. Inputs are nets in the master's input pin
# order; the output is a new net.
set new_gates {}

proc add_gate {name master_name inputs xy} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    } else {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "$master_name has [llength $pins] inputs, [llength $inputs] given"
  }
  foreach iterm $pins input $inputs {
    $iterm connect $input
  }
  $inst setLocation [expr {round([lindex $xy 0] * $::micron)}] [expr {round([lindex $xy 1] * $::micron)}]
  $inst setPlacementStatus PLACED
  lappend ::new_gates $inst
  return $net
}

# Moves the given input pins onto another net.
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# FULL-SCALE DETECT
# Each lane's 16 energy registers feed four NAND4 gates beside them and an OR4 that gives not-full-scale. An
# sg13g2_buf_8 beside the OR4 drives it to the record FIFO, about 1 to 1.5 mm away.
proc not_full_scale {lane} {
  set quarter_outputs {}
  set quarter_points {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set nets {}
    set points {}
    for {set bit [expr {4 * $quarter}]} {$bit < 4 * $quarter + 4} {incr bit} {
      set net [register_net "^u_lane_$lane\\.energy_total\\\\\\\[$bit\\\\\\\]\\\$"]
      lappend nets $net
      lappend points [pin_xy [driver_iterm $net]]
    }
    set xy [centroid $points]
    set taps [lmap net $nets {tap $net $xy}]
    lappend quarter_outputs [add_gate ${::prefix}_${lane}_nand_$quarter sg13g2_nand4_1 $taps $xy]
    lappend quarter_points $xy
  }
  set xy [centroid $quarter_points]
  set any_low [add_gate ${::prefix}_${lane}_any_low sg13g2_or4_1 $quarter_outputs $xy]
  return [add_gate ${::prefix}_${lane}_drive sg13g2_buf_8 [list $any_low] $xy]
}

# The output net of the one inverter of the net whose loads reach the record bit.
proc inverter_to_bit {net bit} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_register $inst] && [is_inverter $inst] && $bit in [record_bits [output_net $inst] 4]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] inverters of [$net getName] reach record bit $bit"
  }
  return [output_net [lindex $found 0]]
}

# The loads of the net whose gates reach the record bit and nothing else.
proc loads_to_bit {net bit} {
  set loads {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_register $inst] && [record_bits [output_net $inst] 4] eq [list $bit]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc loads_xy {iterms} {
  return [centroid [lmap iterm $iterms {pin_xy $iterm}]]
}

set expired_a [register_net {^u_lane_a\.energy_expired\$}]
set misaligned_a [register_net {^u_lane_a\.energy_misaligned\$}]
set expired_b [register_net {^u_lane_b\.energy_expired\$}]
set misaligned_b [register_net {^u_lane_b\.energy_misaligned\$}]

# LANE A STATUS BIT 1
# The inverted misaligned flag feeds only the slots' record bit 30 gates, and the output register's bypass takes
# the flag uninverted at one gate that reaches only bit 30.
set not_misaligned_a [inverter_to_bit $misaligned_a 30]
set slot_misaligned_a [input_loads $not_misaligned_a]
if {[record_bits $not_misaligned_a 4] ne {30}} {
  error "the inverted misaligned flag of lane A reaches [record_bits $not_misaligned_a 4]"
}
set bypass_misaligned_a {}
foreach iterm [input_loads $misaligned_a] {
  set inst [$iterm getInst]
  if {[is_register $inst] || [is_buffer $inst] || [is_inverter $inst]} continue
  if {[record_bits [output_net $inst] 4] eq {30}} {
    lappend bypass_misaligned_a $iterm
  }
}
if {[llength $bypass_misaligned_a] != 1} {
  error "[llength $bypass_misaligned_a] bypass gates take the misaligned flag of lane A"
}

# LANE A STATUS BIT 0
# The expired flag enters each slot's write select and the bypass's select (a NOR2 with the slot or head match),
# which every record bit shares. Each select reaches bit 29 at one gate input.
set expired_a_selects {}
foreach copy [buffered_copies $expired_a] {
  foreach iterm [input_loads $copy] {
    set inst [$iterm getInst]
    if {[is_register $inst] || ![string match sg13g2_nor2_* [master_of $inst]]} continue
    set select [output_net $inst]
    if {"29" ni [record_bits $select 3]} continue
    lappend expired_a_selects {*}[loads_to_bit $select 29]
  }
}
if {[llength $expired_a_selects] != 17} {
  error "lane A's selects reach record bit 29 at [llength $expired_a_selects] pins, 17 expected"
}

# LANE B STATUS BITS
# The inverted expired flag is a net of its own, and its loads that reach only bit 29 move to the new status
# bit. Bit 1 is one NOR2 of the expired flag and the inverted misaligned flag, which reaches only bit 30.
set not_expired_b [inverter_to_bit $expired_b 29]
set slot_expired_b [loads_to_bit $not_expired_b 29]
set not_misaligned_b [concat {*}[lmap iterm [input_loads $misaligned_b] {
  expr {[is_inverter [$iterm getInst]] ? [buffered_copies [output_net [$iterm getInst]]] : [continue]}
}]]
set status_one_b {}
foreach copy [buffered_copies $expired_b] {
  foreach iterm [input_loads $copy] {
    set inst [$iterm getInst]
    if {[is_register $inst] || ![string match sg13g2_nor2_* [master_of $inst]]} continue
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
    if {[lsearch -exact $not_misaligned_b [lindex $inputs 0]] < 0 && [lsearch -exact $not_misaligned_b [lindex $inputs 1]] < 0} continue
    if {[record_bits [output_net $inst] 4] eq {30}} {
      lappend status_one_b [output_net $inst]
    }
  }
}
if {[llength $status_one_b] != 1} {
  error "[llength $status_one_b] gates give status bit 1 of lane B"
}
set status_one_b [lindex $status_one_b 0]
set status_one_b_loads [input_loads $status_one_b]
puts "found: lane A bit 1 at [llength $slot_misaligned_a] slot loads and 1 bypass pin, bit 0 at 17 select pins;\
  lane B bit 0 at [llength $slot_expired_b] loads, bit 1 ([$status_one_b getName]) at [llength $status_one_b_loads] loads"

# ECO
set_routing_resources
remove_fillers
set masters [record_masters]
global_route -start_incremental

# Lane A. The 17 select pins are split by height into three groups under the fanout limit, each with its own
# qualified not-full-scale gate (OR3 of not-full-scale, expired and misaligned).
set selects_xy [loads_xy $expired_a_selects]
set low_a [not_full_scale a]
set by_height [lsort -real -index 1 [lmap iterm $expired_a_selects {list $iterm {*}[pin_xy $iterm]}]]
set group 0
for {set first 0} {$first < [llength $by_height]} {incr first 6} {
  set members [lmap entry [lrange $by_height $first [expr {$first + 5}]] {lindex $entry 0}]
  set xy [loads_xy $members]
  set not_qualified [add_gate ${prefix}_a_qualify_$group sg13g2_or3_1 \
    [list $low_a [tap $expired_a $xy] [tap $misaligned_a $xy]] $xy]
  foreach iterm $members {
    set select [$iterm getNet]
    set net [add_gate ${prefix}_a_select_[incr ::select_count] sg13g2_and2_1 [list $select $not_qualified] [pin_xy $iterm]]
    move_loads [list $iterm] $net
  }
  incr group
}

# Lane A bit 1 becomes misaligned or full scale, inverted for the slots and not for the bypass.
set xy [loads_xy $slot_misaligned_a]
set net [add_gate ${prefix}_a_status_one sg13g2_and2_2 [list $not_misaligned_a $low_a] $xy]
move_loads $slot_misaligned_a $net
set xy [loads_xy $bypass_misaligned_a]
set net [add_gate ${prefix}_a_bypass_one sg13g2_nand2_1 [list $not_misaligned_a $low_a] $xy]
move_loads $bypass_misaligned_a $net

# Lane B. One qualified full-scale gate (NOR3) feeds both status bits.
set low_b [not_full_scale b]
set xy [loads_xy [concat $slot_expired_b $status_one_b_loads]]
set full_b [add_gate ${prefix}_b_qualify sg13g2_nor3_1 [list $low_b [tap $expired_b $xy] [tap $misaligned_b $xy]] $xy]
set xy [loads_xy $slot_expired_b]
set net [add_gate ${prefix}_b_status_zero sg13g2_nor2_2 [list [tap $expired_b $xy] $full_b] $xy]
move_loads $slot_expired_b $net
set xy [loads_xy $status_one_b_loads]
set net [add_gate ${prefix}_b_status_one sg13g2_or2_2 [list $status_one_b $full_b] $xy]
move_loads $status_one_b_loads $net

puts "new gates: [llength $new_gates]"
foreach inst $new_gates {
  puts "  [$inst getName] [master_of $inst] at [pin_xy [driver_iterm [output_net $inst]]]"
}
if {[info exists ::env(ECO_DRY_RUN)]} {
  exit 0
}

# PLACE AND ROUTE THE NEW GATES
# Every other cell is locked while the new gates go to the nearest free sites, and only the nets on the new
# gates are routed again.
place_and_route_change $masters $reports/full_scale sg13g2_antennanp
puts "placed and routed:"
foreach inst [$block getInsts] {
  if {[dict exists $masters $inst]} continue
  lassign [$inst getLocation] x y
  puts [format "  %s %s at %.2f %.2f" [$inst getName] [master_of $inst] [expr {double($x) / $micron}] \
    [expr {double($y) / $micron}]]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Written before the extraction, which would drop the router's patches.
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 sg13g2_antennanp} \
  $top_build/final.v
check_antennas -report_file $reports/final_antennas.rpt

# EXTRACTED TIMING
extract_routed
write_corner_spefs $top_build/final
read_corner_spefs $top_build/final
report_slack "release 2.1" {slow fast}
set new_nets [get_nets ${prefix}_*]
foreach corner {slow fast} {
  report_checks -scenes $corner -through $new_nets -path_delay max -group_path_count 20 -format end -digits 3 \
    > $reports/full_scale_paths_$corner.rpt
  report_checks -scenes $corner -through $new_nets -path_delay min -group_path_count 20 -format end -digits 3 \
    >> $reports/full_scale_paths_$corner.rpt
  report_checks -scenes $corner -through $new_nets -path_delay max -digits 3 -fields {fanout cap slew} \
    >> $reports/full_scale_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
