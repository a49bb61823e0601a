# SCAN CHAINS BY LOCATION
# Flops are ordered by clock domain and, inside a domain, along the rows in a serpentine. The order is cut into
# equal chains. A lockup latch follows every change of clock and ends every chain, so each hop has half a
# period of hold margin. The ring's falling-edge flop comes last, so it sits at the end of the last chain.
set block [ord::get_db_block]
set db_micron [$block getDbUnitsPerMicron]
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
source $::env(PROJECT_DIR)/flow/common/scan.tcl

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

# The nearest such flop of the chain's last run of one clock is moved to its end, so no clock change is added.
proc end_on_known_flop {members} {
  global domain_of sta_cell_of reset_cone_limit
  set last_domain [dict get $domain_of [[lindex $members end] getName]]
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {[dict get $domain_of [$inst getName]] ne $last_domain} break
    if {[string match *stage1_q* [$inst getName]]} continue
    if {[known_after_reset [dict get $sta_cell_of [$inst getName]] $reset_cone_limit]} {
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

# CHAINS
set latch_count 0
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
      set previous_net [add_lockup $previous_inst $lockup_latch]
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous_net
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
  add_lockup $previous_inst $lockup_latch $out_net
  puts "scan chain $chain: [llength $members] flops"
}
puts "scan stitch: $flops flops in $scan_chains chains, $latch_count lockup latches"
