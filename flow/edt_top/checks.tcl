# CONSTRAINTS
# The timer only warns when a name in the SDC matches nothing, so its messages are read back and any such
# warning stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

# The scan data and enable pins of the top's own scan flops may stay untimed, because their chains are stitched
# only after placement and timed in shift. Any other endpoint stops the stage.
set scan_pins {/(SCD|SCE)$}
# Spare cells are left out in both modes, because a spare flop's clock and data are tied low until a metal ECO
# uses it.
set spare_cells {^spare_}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [utl::teeStringEnd]
  set listed {}
  set section ""
  foreach line [split $messages \n] {
    if {[regexp {There are \d+ (unconstrained endpoints|unclocked register)} $line -> section]} continue
    if {$section ne "" && [regexp {^\s+(\S+)$} $line -> name] && ![regexp $::scan_pins $name] &&
        ![regexp $::spare_cells $name]} {
      lappend listed "$section: $name"
    }
  }
  if {[llength $listed]} {
    error "[llength $listed] endpoints untimed, first: [join [lrange $listed 0 9] {, }]"
  }
}

# MACROS
# Every partition and the weight table must be fixed, on the manufacturing grid, inside the core, clear of each
# other and in the orientation of the specification.
proc check_macros {orientations max_channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round(0.005 * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $orientations $master] && [$inst getOrient] ne [dict get $orientations $master]} {
      lappend faults "$name is [$inst getOrient], not [dict get $orientations $master]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  # Channels between neighbouring partitions, west to east
  set sectors [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lsearch -all -inline -glob [lmap inst $macros {expr {[[$inst getMaster] getName] eq "edt_sector" ? $inst : ""}}] ?*]]
  foreach west [lrange $sectors 0 end-1] east [lrange $sectors 1 end] {
    set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    if {$channel > $max_channel} {
      lappend faults [format "channel between %s and %s is %.2f um, over %.1f um" [$west getName] [$east getName] $channel $max_channel]
    }
  }

  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros legal: [llength $macros]"
}

# SUPPLIES
# Every supply pin of every instance must be on its net, and each net must reach its block pins.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]] == 0} {
      error "supply net $name has no block pin"
    }
    check_power_grid -net $name -error_file $::top_build/grid_$name.rpt
  }
  puts "supplies connected"
}

# CLOCK TRANSITION AT THE PARTITION PINS
# The partition's timing views are characterized at the clock transition that the top must deliver at each
# partition clock pin, which the views folder gives per clock and corner. A pin above it would make the views
# optimistic, so every partition clock pin at every named corner is reported, and one over its budget stops
# the stage. The worst of rise and fall counts.
proc check_partition_clock_transitions {corners report_file} {
  global views
  set lines {}
  set over {}
  foreach corner $corners {
    set file $views/edt_sector_transition_$corner.txt
    if {![file exists $file]} {
      error "clock transition: no budget file $file"
    }
    set budget [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 3 || [lindex $line 1] ne $corner || ![string is double -strict [lindex $line 2]]} {
        error "clock transition: unreadable line in $file: $line"
      }
      dict set budget [lindex $line 0] [lindex $line 2]
    }
    close $channel
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "edt_sector"} continue
      dict for {clock limit} $budget {
        set slew [pin_slew "[$inst getName]/$clock" $corner]
        if {$slew eq ""} {
          error "clock transition: no slew at [$inst getName]/$clock"
        }
        set line [format "clock transition %s %s/%s: %.3f ns, budget %.3f ns" $corner [$inst getName] $clock \
          $slew $limit]
        lappend lines $line
        if {$slew > $limit} {
          lappend over $line
        }
      }
    }
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  if {[llength $over]} {
    error "[llength $over] partition clock pins over their transition budget:\n[join $over \n]"
  }
}
