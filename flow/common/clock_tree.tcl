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
  set master [[ord::get_db] findMaster $buffer_master]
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
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $iterm connect $out_net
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
