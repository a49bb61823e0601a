# SCAN CHAINS BY LOCATION
# Flops are ordered by clock domain and, inside a domain, along the rows in a serpentine. The order is cut into
# equal chains. A lockup latch follows every change of clock and ends every chain, so each hop has half a
# period of hold margin. The ring's falling-edge flop comes last, so it sits at the end of the last chain.
set block [ord::get_db_block]
set db_micron [$block getDbUnitsPerMicron]
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc iterm_of {inst pin} {
  return [$inst findITerm $pin]
}

proc net_of {inst pin} {
  global block
  set iterm [iterm_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc serpentine {insts} {
  global row_pitch
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(round(double($y) / $row_pitch))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# A synchronizer's first stage must feed its second stage alone, so it never ends a chain or a run of one clock,
# where a lockup latch would follow it. The last other flop of the list takes its place.
proc end_off_first_stage {members} {
  if {![string match *stage1_q* [[lindex $members end] getName]]} {
    return $members
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $members $index] getName]]} break
  }
  set moved [lindex $members $index]
  return [linsert [lreplace $members $index $index] end $moved]
}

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

proc known_after_reset {inst} {
  global reset_cone_limit sta_cell_of
  set pending [list [dict get $sta_cell_of [$inst getName]]]
  set seen [dict create [$inst getName] 1]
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
      if {[dict size $seen] > $reset_cone_limit} {
        return 0
      }
      lappend pending $source
    }
  }
  return 1
}

# The nearest such flop of the chain's last run of one clock is moved to its end, so no clock change is added.
proc end_on_known_flop {members} {
  global domain_of
  set last_domain [dict get $domain_of [[lindex $members end] getName]]
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {[dict get $domain_of [$inst getName]] ne $last_domain} break
    if {[string match *stage1_q* [$inst getName]]} continue
    if {[known_after_reset $inst]} {
      return [linsert [lreplace $members $index $index] end $inst]
    }
  }
  error "scan stitch: no flop of the last $last_domain run is known after reset, chain ends on [[lindex $members end] getName]"
}

# DOMAINS
set domains {{clk_fe rise} {clk_core rise} {clk_cfg rise} {clk_cfg fall}}
set order {}
set domain_of [dict create]
set sta_cell_of [dict create]
set counted 0
foreach domain $domains {
  lassign $domain clock edge
  set members {}
  foreach cell [all_registers -${edge}_clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    lappend members $inst
    dict set domain_of [$inst getName] $domain
    dict set sta_cell_of [$inst getName] $cell
  }
  incr counted [llength $members]
  lappend order {*}[end_off_first_stage [serpentine $members]]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$counted != $flops} {
  error "scan stitch: $counted of $flops scan flops belong to a known clock domain"
}

# LOCKUP LATCH
# The latch is transparent while the clock of the flop before it is low, and its reset is tied inactive.
set latch_count 0
proc add_lockup {from_inst {out_net ""}} {
  global block latch_master tie_master latch_count
  set name "scan_lockup_$latch_count"
  incr latch_count
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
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

# CHAINS
set scan_enable [[$block findBTerm scan_en] getNet]
set length [expr {int(ceil(double([llength $order]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  set members [end_on_known_flop [end_off_first_stage $members]]
  puts "scan chain $chain ends on [[lindex $members end] getName]"

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst ""
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain_of [$previous_inst getName]] ne [dict get $domain_of [$inst getName]]} {
      set previous_net [add_lockup $previous_inst]
    }
    [iterm_of $inst SCE] connect $scan_enable
    [iterm_of $inst SCD] connect $previous_net
    set previous_net [net_of $inst Q]
    set previous_inst $inst
  }

  # The RTL ties scan_out low, so the tie cell gives way to the chain's last lockup latch.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $driver
    }
  }
  add_lockup $previous_inst $out_net
  puts "scan chain $chain: [llength $members] flops"
}
puts "scan stitch: $flops flops in $scan_chains chains, $latch_count lockup latches"
