source [file dirname [info script]]/load_level.tcl
set odb_file $::env(SINKS_ODB)
set sdc_file $::env(SINKS_SDC)
set spef_file [expr {[info exists ::env(SINKS_SPEF)] ? $::env(SINKS_SPEF) : ""}]
set out_dir $::env(SINKS_OUT)
set listed [expr {[info exists ::env(SINKS_COUNT)] ? $::env(SINKS_COUNT) : 20}]
set clocks [expr {[info exists ::env(SINKS_CLOCKS)] ? $::env(SINKS_CLOCKS) : {clk_core clk_fe}}]
file mkdir $out_dir
set report_file $out_dir/clock_sinks.txt
file delete $report_file

# DESIGN AT THE SLOW CORNER
require_file CLOCK-SINKS $odb_file
require_file CLOCK-SINKS $sdc_file
read_level_libraries CLOCK-SINKS sector slow
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $report_file w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    check_fail CLOCK-SINKS "no clock arrival at $pin_name"
  }
  return $value
}

# WIRES
# Routed length of a net by layer, in um, from its wire. A net without a wire has an empty dict.
proc layer_lengths {net} {
  global micron
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set previous $point
    }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [expr {double($length) / $micron}]
  }
  return $lengths
}

proc format_layers {lengths} {
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  return [expr {[llength $text] ? [join $text ", "] : "no wire"}]
}

# TREE PATH
# From a sink back to the clock port, one stage per driving cell. A buffer passes its clock on A, and a clock
# gate on CLK. Any other cell on the way is named in the stage and followed through its only input.
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    check_fail CLOCK-SINKS "cannot follow the clock through [$inst getName] ([[$inst getMaster] getName])"
  }
  return [lindex $inputs 0]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Stages from the port down: driver, master, net, loads, layer lengths, cell delay and wire delay in ns.
proc tree_path {iterm} {
  set stages {}
  set load $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$load getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set loads [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0)}]
    set load_arrival [arrival [pin_name $load]]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} {
        check_fail CLOCK-SINKS "net [$net getName] has no driver"
      }
      set port_arrival [get_property [sta::get_port_pin [get_ports [$port getName]]] arrival_max_rise]
      set stages [linsert $stages 0 [list [$port getName] port [$net getName] $loads [layer_lengths $net] \
        $port_arrival [expr {$load_arrival - $port_arrival}]]]
      return $stages
    }
    set inst [$driver getInst]
    set driver_arrival [arrival [pin_name $driver]]
    set input [clock_input $inst]
    set input_arrival [arrival [pin_name $input]]
    set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] [$net getName] $loads \
      [layer_lengths $net] [expr {$driver_arrival - $input_arrival}] [expr {$load_arrival - $driver_arrival}]]]
    set load $input
  }
  check_fail CLOCK-SINKS "no clock port within 64 stages of [pin_name $iterm]"
}

# Summary of a path: buffer levels, clock gates, other cells, wire length by layer, cell and wire delay.
proc path_summary {stages} {
  set buffers 0
  set gates 0
  set others 0
  set lengths [dict create]
  set cell_delay 0.0
  set wire_delay 0.0
  foreach stage $stages {
    lassign $stage name master net loads layers cell wire
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
    } elseif {[string match *gcp* $master]} {
      incr gates
    } elseif {$master ne "port"} {
      incr others
    }
    dict for {layer length} $layers {
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    }
    if {$master ne "port"} {
      set cell_delay [expr {$cell_delay + $cell}]
    }
    set wire_delay [expr {$wire_delay + $wire}]
  }
  return [list $buffers $gates $others $lengths $cell_delay $wire_delay]
}

proc total_length {lengths} {
  return [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
}

# SINKS OF EACH CLOCK
# The sinks are those of the clock report, macro clock pins included. Arrivals on the placement estimate are
# taken first, on the same database, so that each sink's loss to the routed wires shows.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
    lappend sinks [get_full_name $pin]
  }
  if {![llength $sinks]} {
    check_fail CLOCK-SINKS "$clock reaches no register"
  }
  return $sinks
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set estimate [dict create]
foreach clock $clocks {
  foreach sink [clock_sinks $clock] {
    dict set estimate $sink [arrival $sink]
  }
}
set parasitics [read_level_parasitics CLOCK-SINKS $spef_file $out_dir/sector]
say "design [$block getName], database $odb_file, slow corner, $parasitics, no derate"
say "estimate: placement parasitics on the same database"

foreach clock $clocks {
  set rows {}
  foreach sink [clock_sinks $clock] {
    set iterm [sta::sta_to_db_pin [get_pins $sink]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      check_fail CLOCK-SINKS "no database pin $sink"
    }
    set stages [tree_path $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set memory [[[$iterm getInst] getMaster] isBlock]
    lappend rows [list $sink [arrival $sink] [dict get $estimate $sink] $stages [path_summary $stages] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] $memory]
  }
  set rows [lsort -real -index 1 $rows]
  set flops [lsearch -all -inline -index 7 $rows 0]
  set early [lindex $rows 0 1]
  set late [lindex $rows end 1]
  say ""
  say [format "%s: %d sinks, %.3f to %.3f ns, skew %.3f ns; flops and latches %.3f to %.3f ns, skew %.3f ns" \
    $clock [llength $rows] $early $late [expr {$late - $early}] [lindex $flops 0 1] [lindex $flops end 1] \
    [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]]

  # Groups and averages
  foreach {label group} [list earliest [lrange $rows 0 [expr {$listed - 1}]] \
    latest [lrange $rows end-[expr {$listed - 1}] end] all $rows] {
    set count [llength $group]
    set sums [dict create arrival 0.0 estimate 0.0 buffers 0 gates 0 wire 0.0 cell 0.0 wire_delay 0.0 x 0.0 y 0.0]
    set layers [dict create]
    foreach row $group {
      lassign $row sink value estimated stages summary x y
      lassign $summary buffers gates others lengths cell wire_delay
      dict set sums arrival [expr {[dict get $sums arrival] + $value}]
      dict set sums estimate [expr {[dict get $sums estimate] + $estimated}]
      dict incr sums buffers $buffers
      dict incr sums gates $gates
      dict set sums wire [expr {[dict get $sums wire] + [total_length $lengths]}]
      dict set sums cell [expr {[dict get $sums cell] + $cell}]
      dict set sums wire_delay [expr {[dict get $sums wire_delay] + $wire_delay}]
      dict set sums x [expr {[dict get $sums x] + $x}]
      dict set sums y [expr {[dict get $sums y] + $y}]
      dict for {layer length} $lengths {
        dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $length}]
      }
    }
    set total [total_length $layers]
    set shares {}
    foreach layer [lsort [dict keys $layers]] {
      lappend shares [format "%s %.0f%%" $layer [expr {$total > 0 ? 100.0 * [dict get $layers $layer] / $total : 0}]]
    }
    say [format "  mean of %-8s (%4d): arrival %.3f ns (estimate %.3f ns), buffers %.1f, gates %.2f, cells %.3f ns, wires %.3f ns, %.0f um of wire (%s), at (%.0f, %.0f) um" \
      $label $count [expr {[dict get $sums arrival] / $count}] [expr {[dict get $sums estimate] / $count}] \
      [expr {double([dict get $sums buffers]) / $count}] [expr {double([dict get $sums gates]) / $count}] \
      [expr {[dict get $sums cell] / $count}] [expr {[dict get $sums wire_delay] / $count}] \
      [expr {[dict get $sums wire] / $count}] [join $shares ", "] \
      [expr {[dict get $sums x] / $count}] [expr {[dict get $sums y] / $count}]]
  }

  # Gated and free sinks, and each branch below the root
  set groups [dict create]
  foreach row $rows {
    lassign $row sink value estimated stages summary
    set gated [expr {[lindex $summary 1] > 0 ? "gated" : "free"}]
    dict lappend groups "sinks $gated" [list $value $estimated]
    dict lappend groups "branch [lindex $stages 1 0]" [list $value $estimated]
  }
  foreach key [lsort [dict keys $groups]] {
    set values [lmap item [dict get $groups $key] {lindex $item 0}]
    set losses [lmap item [dict get $groups $key] {expr {[lindex $item 0] - [lindex $item 1]}}]
    say [format "  %-40s %4d sinks, %.3f to %.3f ns, mean %.3f ns, routed minus estimate %.3f ns mean" $key \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}]]
  }

  # Listed sinks with their paths
  foreach {label group} [list earliest [lrange $rows 0 [expr {$listed - 1}]] \
    latest [lrange $rows end-[expr {$listed - 1}] end]] {
    say ""
    say "$clock, $listed $label sinks"
    foreach row $group {
      lassign $row sink value estimated stages summary x y
      lassign $summary buffers gates others lengths cell wire_delay
      say [format "%.3f ns (estimate %.3f) %s at (%.0f, %.0f): %d buffers, %d gates, %d other, cells %.3f ns, wires %.3f ns, %.0f um (%s)" \
        $value $estimated $sink $x $y $buffers $gates $others $cell $wire_delay [total_length $lengths] \
        [format_layers $lengths]]
      foreach stage $stages {
        lassign $stage name master net loads layers cell wire
        say [format "    %-36s %-16s %6.3f | %-30s %2d loads %6.3f ns, %s" $name $master $cell $net $loads $wire \
          [format_layers $layers]]
      }
    }
  }
}
close $report
puts "CLOCK-SINKS written to $report_file"
