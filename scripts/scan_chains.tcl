source [file dirname [info script]]/load_level.tcl
set level $::env(SCAN_LEVEL)
set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)
set name "SCAN-SIM $level"
file mkdir $out_dir
file delete $out_dir/${level}_chains.txt

require_file $name $odb_file
read_level_libraries $name $level typ
read_db $odb_file
read_sdc constraints/edt_$level.shift.sdc
set block [ord::get_db_block]

# FALLING-EDGE FLOPS
# The kit has no falling-edge scan flop, so such a flop is a rising-edge one behind a clock inverter. The timer
# tells them apart in shift mode, where every clock has one waveform.
set falling [dict create]
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
  dict set falling [get_full_name $cell] 1
}

# A lockup latch is open while the clock of the flop before it is low, which the timer reports as a latch
# enabled by the falling edge. One behind the inverted clock of a falling-edge flop is open while the clock is high.
set open_low [dict create]
foreach cell [all_registers -fall_clock [all_clocks] -level_sensitive -cells] {
  dict set open_low [get_full_name $cell] 1
}

# PARTITION CHAINS
# At the top, each partition chain is taken from the partition's own trace, as its edges and polarity.
set partition_chains [dict create]
if {$level eq "top"} {
  set partition_file $::env(SCAN_PARTITION)
  require_file $name $partition_file
  set handle [open $partition_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 5} {
      lassign $line chain flops delay invert edges
      dict set partition_chains $chain [list $flops $invert $edges]
    }
  }
  close $handle
}

proc signal_mterms {master io} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io} {
      lappend terms $mterm
    }
  }
  return $terms
}

# A cell with one input and one output that is neither a register nor a block passes the chain through.
proc pass_through {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}]
}

# The next chain elements reached from a net: a scan flop's SCD, a lockup latch's D, a partition's scan input or
# a scan output port, searched through buffers and inverters. Each comes with the inversions on the way.
proc chain_sinks {start_net} {
  set found {}
  set queue [list [list $start_net 0]]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net invert
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set cell [$master getName]
      if {[string match sg13g2_sdf* $cell] && $pin eq "SCD"} {
        lappend found [list flop $inst $invert]
      } elseif {[string match sg13g2_dllrq* $cell] && $pin eq "D"} {
        lappend found [list latch $inst $invert]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $invert]
      } elseif {[pass_through $master]} {
        set output [$inst findITerm [[lindex [signal_mterms $master OUTPUT] 0] getName]]
        set next [$output getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$invert ^ [string match *inv* $cell]}]]
        }
      }
    }
  }
  return $found
}

# CHAINS
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set chain_count [expr {$level eq "top" ? 6 : 4}]
set failures {}
set lines {}
set covered 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "chain $chain: scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set edges ""
  set invert 0
  set flops 0
  set ended ""
  for {set step 0} {$step < 200000} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set where [expr {$flops ? "after $flops flops" : "at scan_in\[$chain\]"}]
      if {[llength $sinks] == 0} {
        set ended "chain $chain ends $where without reaching a scan output, so the chains are not stitched"
      } else {
        set ended "chain $chain forks $where into [llength $sinks] branches"
      }
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    set invert [expr {$invert ^ $inversions}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set ended "chain $chain ends at $object"
      }
      break
    } elseif {$kind eq "flop"} {
      append edges [expr {[dict exists $falling [$object getName]] ? "f" : "r"}]
      incr flops
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      append edges [expr {[dict exists $open_low [$object getName]] ? "l" : "h"}]
      set net [[$object findITerm Q] getNet]
    } else {
      set index [regexp -inline {\d+} [[$object getMTerm] getName]]
      if {![dict exists $partition_chains $index]} {
        set ended "chain $chain enters [[$object getInst] getName] chain $index, which the partition trace does not give"
        break
      }
      lassign [dict get $partition_chains $index] inner_flops inner_invert inner_edges
      append edges $inner_edges
      incr flops $inner_flops
      set invert [expr {$invert ^ $inner_invert}]
      set net [[[$object getInst] findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      set ended "chain $chain stops at an unconnected output after $flops flops"
      break
    }
  }
  if {$ended ne ""} {
    lappend failures $ended
    continue
  }

  # Shift latency in rising edges, counted in half periods with rising edges at even times. Data that changes
  # just after time t is taken by a rising-edge flop at the next even time and by a falling-edge flop at the next
  # odd time. A latch open while the clock is low passes it at the next odd time or at once, and one open while
  # the clock is high at the next even time or at once. The bench samples the output before a rising edge.
  set time 0
  foreach edge [split $edges ""] {
    switch $edge {
      r {set time [expr {($time / 2 + 1) * 2}]}
      f {set time [expr {(($time + 1) / 2) * 2 + 1}]}
      l {set time [expr {$time % 2 ? $time : $time + 1}]}
      h {set time [expr {$time % 2 ? $time + 1 : $time}]}
    }
  }
  set delay [expr {$time / 2 + 1}]
  puts [format "chain %d: %d flops, %d of them on the falling edge, %d lockup latches, shift latency %d cycles%s" \
    $chain $flops [regexp -all f $edges] [regexp -all {[lh]} $edges] $delay [expr {$invert ? ", inverted" : ""}]]
  lappend lines [list $chain $flops $delay $invert $edges]
  incr covered $flops
}
if {$level eq "sector"} {
  puts "$covered of $flop_count scan flops lie on the chains"
}

# NETLIST AND CHAIN FILE
# Both are written whenever a chain was traced, so that the traced chains can still be shifted.
if {[llength $lines]} {
  write_verilog $out_dir/$level.v
  set handle [open $out_dir/${level}_chains.txt w]
  puts $handle [join $lines \n]
  close $handle
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "$name FAIL: $failure"
  }
  exit 1
}
