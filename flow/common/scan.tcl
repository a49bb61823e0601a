proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# CHAIN ENDS
# A chain ends on a flop whose value is known once reset has acted, so scan_out is never unknown in mission
# mode. Such a flop has an asynchronous reset, and so has every register in its data fan-in, back to ports;
# a macro output or a flop without a reset in that cone disqualifies it.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# cell is the register's STA instance; the search gives up after cone_limit registers.
proc known_after_reset {cell cone_limit} {
  set pending [list $cell]
  set seen [dict create [get_full_name $cell] 1]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set current [sta::sta_to_db_inst $cell]
    if {[[$current getMaster] isBlock] || ![has_reset $current]} {
      return 0
    }
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set source [get_cells -of_objects $start]
      set name [get_full_name $source]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict size $seen] > $cone_limit} {
        return 0
      }
      lappend pending $source
    }
  }
  return 1
}

# LOCKUP LATCH
# The latch is transparent while the clock of the flop before it is low, and its reset is tied inactive.
proc add_lockup {from_inst latch_master {out_net ""}} {
  global latch_count
  if {![info exists latch_count]} {
    set latch_count 0
  }
  set block [ord::get_db_block]
  set name "scan_lockup_$latch_count"
  incr latch_count
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_master] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
  lassign [$from_inst getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [net_of $from_inst Q]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  if {$out_net ne ""} {
    [$latch findITerm Q] connect $out_net
  }
  return [net_of $latch Q]
}
