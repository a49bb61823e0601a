source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
load_stage place {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set port_buffer [$db findMaster sg13g2_buf_4]
set strip_width [expr {round(60.0 * $dbu)}]   ;# serpentine column
set reset_cone_limit 400                       ;# registers searched behind a candidate chain end

# The band is 4 mm wide and 300 um high, so flops are taken column by column, up one column and down the next.
proc serpentine {insts} {
  global strip_width
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_width}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# DOMAINS
# The one falling-edge clk_cfg flop ends chain 1. Its rising-edge neighbour launches half a period away from
# it, so that step needs no latch, and the output port is timed from the falling edge.
set domain_of [dict create]
set sta_cell_of [dict create]
set members [dict create]
foreach domain {{clk_core rise} {clk_cfg rise} {clk_cfg fall}} {
  lassign $domain clock edge
  dict set members $domain {}
  foreach cell [all_registers -${edge}_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend members $domain $inst
    dict set domain_of [$inst getName] $clock
    dict set sta_cell_of [$inst getName] $cell
  }
}
# Spare flops are left out, because their clock is tied low, so they belong to no domain and are never stitched.
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
if {[dict size $domain_of] != $flops} {
  error "scan stitch: [dict size $domain_of] of $flops scan flops belong to a known clock domain"
}

# CHAIN ORDER
# Chain 0 takes the western clk_core flops and chain 1 the rest, run back west towards the clk_cfg flops of
# the ring segment, so that the two chains differ in length by one flop at most.
set core [serpentine [dict get $members {clk_core rise}]]
set cfg [concat [serpentine [dict get $members {clk_cfg rise}]] [dict get $members {clk_cfg fall}]]
set first_length [expr {($flops + 1) / 2}]
set chains [list [lrange $core 0 $first_length-1] \
  [concat [lreverse [lrange $core $first_length end]] $cfg]]

# CHAIN ENDS
# Chain 0 takes the last flop of its own order that is known after reset to its end, and never a synchronizer's
# first stage. Chain 1 ends on the ring's falling-edge flop, which must be known after reset too.
proc ends_chain {inst} {
  global sta_cell_of reset_cone_limit
  if {[string match *stage1_q* [$inst getName]]} {
    return 0
  }
  return [known_after_reset [dict get $sta_cell_of [$inst getName]] $reset_cone_limit]
}

set first [lindex $chains 0]
for {set moved [expr {[llength $first] - 1}]} {$moved >= 0} {incr moved -1} {
  if {[ends_chain [lindex $first $moved]]} break
}
if {$moved < 0} {
  error "scan stitch: chain 0 has no flop that is known after reset to end on"
}
lset chains 0 [linsert [lreplace $first $moved $moved] end [lindex $first $moved]]
if {![ends_chain [lindex $chains 1 end]]} {
  error "scan stitch: chain 1 ends on [[lindex $chains 1 end] getName], which is not known after reset"
}

# Each scan port gets its own buffer beside its pin.
proc add_port_buffer {port_name in_net out_net} {
  global block port_buffer
  set name "scan_port_buffer_[regsub -all {\W} $port_name {}]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set height [[$port_buffer getSite] getHeight]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * $height}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $out_net
}

# CHAINS
set latch_count 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain {0 1} members $chains {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_port_buffer "scan_in\[$chain\]" $in_net $previous_net

  set previous_inst ""
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain_of [$previous_inst getName]] ne [dict get $domain_of [$inst getName]]} {
      set previous_net [add_lockup $previous_inst sg13g2_dllrq_1]
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous_net
    set previous_net [net_of $inst Q]
    set previous_inst $inst
  }

  # The RTL ties scan_out low, so the tie cell, kept from repair since placement, gives way to the chain's port
  # buffer.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  $out_net setDoNotTouch 0
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $driver
    }
  }
  add_port_buffer "scan_out\[$chain\]" $previous_net $out_net
  puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
puts "scan stitch: $flops flops in 2 chains, $latch_count lockup latches"

# SCAN ENABLE AND CHAIN WIRES
# The test controls are constants under the mission-mode case analysis, and repair_design skips constant nets,
# so the case analysis is lifted while the scan enable gets its buffer tree and the chain hops their repeaters.
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
check_placement -verbose

# CHECKS
# Mission mode may leave only the scan data pins untimed, because scan_en = 0 turns their checks off. The
# shift session after this one allows no untimed endpoint.
set ::scan_pins {/SCD$}
check_endpoints
check_supplies

estimate_parasitics -placement
report_slack stitched {slow fast}

write_db $top_build/stitch.odb
