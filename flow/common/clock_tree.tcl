# Clock arrival at a pin at the slow corner, ns, from the latest rising edge.
proc clock_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock slow rise]
  if {![dict exists $edges $key]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $edges $key]]
}

# RESET RELEASE IN SHIFT
# In shift the tester releases rst_cfg_n up to 16 ns after a rising edge, and test_mode takes it straight to
# the clear pin of each falling-edge ring flop, which recovers 4 ns later. Each level's wire gets a budget of
# its own out of those 4 ns, counted from the clock edge like the port's input delay, so the bound adds the
# tester's 16 ns and the mean clk_cfg register arrival that the shift constraints put on the port. Setup is then
# repaired against the bound.
proc bound_reset_release {budget to_pins} {
  set reference_pin [lindex [at_mean_arrival clk_cfg] end]
  set release [expr {16.0 + [clock_arrival [get_full_name $reference_pin] clk_cfg]}]
  set_max_delay [expr {$release + $budget}] -ignore_clock_latency -from [get_ports rst_cfg_n] -to $to_pins
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
}

# Register latencies of one clock at one corner, ns: minimum, mean and maximum.
proc register_latencies {clock corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners $corner]} {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Nets of the buffered tree below a clock port, each with its driver pin and its load count. Clock gates end
# the search, because a macro must never hang behind a gate.
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm X] getNet]
      if {$out_net ne "NULL"} {
        lappend queue $out_net
      }
    }
    if {$driver ne ""} {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}

# SPLICE A CLOCK CELL
# A new cell beside a clock pin, fed from in_net, drives a new net that the pin moves to. The new net takes the
# clock signal type unless the caller leaves it out. Returns the cell and its output net.
proc splice_clock_cell {iterm in_net master_name name out_net_name {clock_type 1}} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $out_net_name]
  if {$clock_type} {
    $out_net setSigType CLOCK
  }
  $iterm disconnect
  [$cell findITerm A] connect $in_net
  [$cell findITerm X] connect $out_net
  $iterm connect $out_net
  return [list $cell $out_net]
}

# HANG A MACRO CLOCK PIN
# The pin gets its own buffer beside it, fed from the tree net that lands its arrival nearest the target.
# Candidates are tried nearest the prediction first, and the best one measured is kept. Returns the miss in ns.
proc hang_clock_pin {iterm clock port target buffer_master name_prefix} {
  global hang_count
  if {![info exists hang_count]} {
    set hang_count 0
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found pin_x pin_y

  set candidates {}
  foreach item [tree_nets $port] {
    lassign $item net driver loads
    if {$loads >= 8} continue
    set arrival [clock_arrival $driver $clock]
    if {$arrival eq ""} continue
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
    # A buffer and its wire add about 0.15 ns and 0.2 ns/mm at the slow corner. Near drivers are preferred,
    # because the wire to the buffer loads the tree.
    set predicted [expr {$arrival + 0.15 + 0.0002 * $distance}]
    lappend candidates [list [expr {abs($predicted - $target) + 0.0003 * $distance}] $net]
  }

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    set name "${name_prefix}_$hang_count"
    incr hang_count
    lassign [splice_clock_cell $iterm $net $buffer_master $name "${name}_out" 0] buffer out_net
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name $clock]
    set miss [expr {abs($arrival - $target)}]
    puts [format "hang %s on %s: arrival %.3f ns, target %.3f ns" $pin_name [$net getName] $arrival $target]
    if {$best eq "" || $miss < [lindex $best 0]} {
      if {$best ne ""} {
        odb::dbInst_destroy [lindex $best 1]
        odb::dbNet_destroy [lindex $best 2]
      }
      set best [list $miss $buffer $out_net]
    } else {
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      $iterm connect [lindex $best 2]
    }
    if {$miss < 0.05} break
  }
  if {$best eq ""} {
    error "no tree net found for $pin_name"
  }
  $iterm connect [lindex $best 2]
  return [lindex $best 0]
}

# Count and area in um2 of the cells whose names match a pattern.
proc named_cell_area {pattern} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    incr count
  }
  return [list $count $area]
}

# DELAY A CLOCK PIN
# Buffers are put in front of the pin, one at a time beside it, until its arrival at the slow corner reaches
# the target. Returns the arrival less the target, in ns.
proc delay_clock_pin {iterm clock target buffer_master name_prefix {limit 16}} {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [clock_arrival $pin_name $clock]
  for {set count 0} {$count < $limit && $arrival < $target - 0.02} {incr count} {
    splice_clock_cell $iterm [$iterm getNet] $buffer_master "${name_prefix}_$count" "${name_prefix}_${count}_out"
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name $clock]
  }
  puts [format "delay %s: %d buffers, arrival %.3f ns, target %.3f ns" $pin_name $count $arrival $target]
  return [expr {$arrival - $target}]
}

# CLOCK TREE BALANCING
# Each load of a clock net is a point, named by its pin: a sink (register or macro clock pin) or the input of
# a tree cell, whose output net carries the clock on. point_iterms maps each name to its pin.
proc clock_tree_points {port sinks} {
  global point_iterms
  set point_iterms [dict create]
  set children [dict create]
  set pending [list [list "" [[[ord::get_db_block] findBTerm $port] getNet]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] parent net
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set point_iterms $name $iterm
      if {[dict exists $sinks $name]} {
        lappend loads $name
        dict set children $name {}
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        lappend loads $name
        lappend pending [list $name [$output getNet]]
      }
    }
    dict set children $parent $loads
  }
  return $children
}

# Latest arrival at a pin over the loaded corners, ns, which is the slow corner's. It needs no required times,
# so it stays quick while the tree changes.
proc tree_arrival {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "balance: no clock arrival at $pin_name"
  }
  return $arrival
}

# Every point below a point, sinks and tree cells alike.
proc points_under {children point} {
  set under {}
  set pending [dict get $children $point]
  while {[llength $pending]} {
    set item [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend under $item
    lappend pending {*}[dict get $children $item]
  }
  return $under
}

# Delay cells go in ahead of the highest buffer whose sinks all lie below their window, so that a gated branch
# or a whole subtree moves as one. windows maps each sink to its lowest and highest arrival in ns at the slow
# corner. A cell may not lift the sink with least room above its window, nor lift the sink that needs most by
# over 0.1 ns more than it needs.
# Arrivals below a chain are read from the timer relative to the chain's input, whose own arrival is the one the
# point had. The net that feeds the chain loses its extracted parasitics when its pins change, so the timer's
# figures above the chain, and beside it on that net, would be too early. The arrivals so corrected are kept in
# the caller's variable arrivals_name, which a later call on the same clock starts from. delay_cells run from
# the smallest delay to the largest. Returns the cells added.
proc balance_clock_tree {clock windows delay_cells prefix arrivals_name {step 0.02}} {
  global balance_count point_iterms
  upvar $arrivals_name arrivals
  if {![info exists balance_count]} {
    set balance_count 0
  }
  set block [ord::get_db_block]
  set children [clock_tree_points $clock $windows]
  dict for {sink window} $windows {
    if {![dict exists $children $sink]} {
      error "balance: $sink is not on the $clock tree"
    }
  }
  foreach point [points_under $children ""] {
    if {![dict exists $arrivals $point]} {
      dict set arrivals $point [tree_arrival $point]
    }
  }

  set added {}
  set pending [dict get $children ""]
  while {[llength $pending]} {
    set point [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend pending {*}[dict get $children $point]
    set iterm [dict get $point_iterms $point]
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    if {[string match ${prefix}_* [[$iterm getInst] getName]]} continue
    set under [points_under $children $point]
    set need -1e9
    set room 1e9
    foreach sink $under {
      if {![dict exists $windows $sink]} continue
      lassign [dict get $windows $sink] low high
      set arrival [dict get $arrivals $sink]
      if {$low - $arrival > $need} {
        set need [expr {$low - $arrival}]
        set needy $sink
      }
      if {$high - $arrival < $room} {
        set room [expr {$high - $arrival}]
        set tight $sink
      }
    }
    if {$need < $step || $room < $step} continue

    # Chain of delay cells ahead of the buffer. Each new cell starts at the smallest size and grows while it
    # fits, and it is taken out again if even the smallest does not fit. The parasitics estimator loses track of
    # cells made and removed this way (EST-0104 in the next repair), so this runs only on extracted parasitics.
    set goal [expr {min($need, $room)}]
    set start [dict get $arrivals $point]
    set shift 0.0
    set chain {}
    while {$goal - $shift >= $step && [llength $chain] < 8} {
      set name "${prefix}_$balance_count"
      incr balance_count
      if {[$block findInst $name] ne "NULL"} continue
      set net [$iterm getNet]
      lassign [splice_clock_cell $iterm $net [lindex $delay_cells 0] $name "${name}_net"] cell out_net
      set input [expr {[llength $chain] ? [lindex $chain 0] : $name}]/A
      set kept ""
      foreach master_name $delay_cells {
        if {$master_name ne [[$cell getMaster] getName]} {
          $cell swapMaster [[ord::get_db] findMaster $master_name]
        }
        set base [expr {$start - [tree_arrival $input]}]
        set moved [expr {[tree_arrival $needy] + $base - [dict get $arrivals $needy]}]
        set lifted [expr {[tree_arrival $tight] + $base - [dict get $arrivals $tight]}]
        if {$lifted > $room + 0.01 || $moved > $need + max($step, min($room - $need, 0.1))} break
        set kept [list $master_name $moved]
      }
      if {$kept eq ""} {
        $iterm disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out_net
        $iterm connect $net
        break
      }
      lassign $kept master_name moved
      if {$master_name ne [[$cell getMaster] getName]} {
        $cell swapMaster [[ord::get_db] findMaster $master_name]
      }
      set shift $moved
      lappend chain $name
      lappend added $cell
    }
    if {[llength $chain]} {
      set base [expr {$start - [tree_arrival [lindex $chain 0]/A]}]
      foreach item [concat [list $point] $under] {
        dict set arrivals $item [expr {[tree_arrival $item] + $base}]
      }
      puts [format "balance %s: %d cells, %.3f ns ahead of %s for %d points (wanted %.3f, room %.3f)" $clock \
        [llength $chain] $shift $point [llength $under] $need $room]
    }
  }
  return $added
}

# Register clock pins of a clock, macros aside, by database name.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

# BALANCE BOTH TREES
# The registers are lifted into their window below the latest one first. The macro clock pins are then
# lifted to their own targets, with every register held where it is: B_CLK to its lead ahead of the new
# mean, but never further than the skew limit less the margin from the latest register, and A_CLK to its
# window ahead of the latest clk_fe register. Arrivals carry the constraints' late derate, so every window is
# 5% tighter than the clock report reads it.
proc arrival_spread {pins arrivals} {
  set values [lmap pin $pins {dict get $arrivals $pin}]
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc balance_clock_trees {} {
  global sample_ram_master clock_balance_cells clock_flop_window clock_skew_limit clock_skew_margin \
    read_clock_lead write_clock_window
  set added {}
  foreach clock {clk_core clk_fe} {
    set macro_pin [expr {$clock eq "clk_core" ? "B_CLK" : "A_CLK"}]
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $sample_ram_master} {
        lappend macro_pins "[$inst getName]/$macro_pin"
      }
    }
    set registers [register_clock_pins $clock]
    set arrivals [dict create]
    foreach pin [concat $registers $macro_pins] {
      dict set arrivals $pin [tree_arrival $pin]
    }

    lassign [arrival_spread $registers $arrivals] low mean high
    puts [format "before balance %s: registers %.3f to %.3f ns, mean %.3f ns, macros %s" $clock $low $high $mean \
      [join [lmap pin $macro_pins {format %.3f [dict get $arrivals $pin]}] ", "]]
    set windows [dict create]
    foreach pin $registers {
      dict set windows $pin [list [expr {$high - $clock_flop_window($clock)}] $high]
    }
    foreach pin $macro_pins {
      dict set windows $pin {-1e9 1e9}
    }
    lappend added {*}[balance_clock_tree $clock $windows $clock_balance_cells clock_balance arrivals]

    lassign [arrival_spread $registers $arrivals] low mean high
    if {$clock eq "clk_core"} {
      set target [expr {max($mean - $read_clock_lead, $high - $clock_skew_limit + $clock_skew_margin)}]
    } else {
      set target [expr {$high - $write_clock_window}]
    }
    set windows [dict create]
    foreach pin $registers {
      dict set windows $pin [list -1e9 [expr {[dict get $arrivals $pin] + 0.005}]]
    }
    foreach pin $macro_pins {
      dict set windows $pin [list $target [expr {$target + $clock_skew_margin}]]
    }
    lappend added {*}[balance_clock_tree $clock $windows $clock_balance_cells clock_balance arrivals]
    lassign [arrival_spread $registers $arrivals] low mean high
    puts [format "after balance %s: registers %.3f to %.3f ns, mean %.3f ns, macro target %.3f ns, macros %s" \
      $clock $low $high $mean $target [join [lmap pin $macro_pins {format %.3f [dict get $arrivals $pin]}] ", "]]
  }
  return $added
}
