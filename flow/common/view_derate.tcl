# Setup, hold, recovery and removal arcs of a Liberty view: pin, related pin and timing type.
proc view_check_arcs {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set arcs {}
  set pin ""
  set related ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*((setup|hold|recovery|removal)_(rising|falling))\s*;} $line -> type]} {
      lappend arcs [list $pin $related $type]
    }
  }
  return $arcs
}

# Worst slack from one port and data edge to the arc's clock edge, on paths launched by that clock, less the
# arrival at the port, or "" when no such path is timed. write_timing_model times a check from the ideal edge of
# its own clock, so the input delay and the derate of its reference pin are taken out.
proc check_arc_slack {port clock type edge} {
  lassign [split $type _] check clock_edge
  set path_delay [expr {$check in {setup recovery} ? "max" : "min"}]
  set sign [expr {$path_delay eq "max" ? 1 : -1}]
  set clock_option [expr {$clock_edge eq "rising" ? "-rise_to" : "-fall_to"}]
  set clock_name [get_property $clock name]
  set worst ""
  foreach path [find_timing_paths -${edge}_from $port $clock_option $clock -path_delay $path_delay \
      -group_path_count 1000 -endpoint_path_count 4] {
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock in {"" NULL} || [get_property $start_clock name] ne $clock_name} continue
    set start_arrival [get_property [lindex [get_property $path points] 0] arrival]
    set slack [expr {[get_property $path slack] + $sign * $start_arrival}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock defined on a clock port.
proc port_clock {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  error "view derate: no clock is defined on $port_name"
}

# Worst slack of every check arc and data edge, keyed by pin, related pin, type and edge.
# A port that the constraints time on another clock (a scan input on clk_core that enters a clk_cfg flop, or a
# reset) gets an added input delay of 0 on the arc's clock, because its own paths are crossings whose bound
# ignores the capture clock's latency or has no hold check, while the chip times the arc on that clock.
proc check_arc_slacks {arcs} {
  set slacks [dict create]
  foreach arc $arcs {
    lassign $arc pin related type
    set clock [port_clock $related]
    set port [get_ports $pin]
    foreach edge {rise fall} {
      set slack [check_arc_slack $port $clock $type $edge]
      if {$slack eq ""} {
        set_input_delay 0 -add_delay -clock $clock $port
        set slack [check_arc_slack $port $clock $type $edge]
      }
      dict set slacks [list $pin $related $type $edge] $slack
    }
  }
  return $slacks
}

# Measures every check arc with the constraints' derate and without it, and leaves the derate off.
# Reconvergence pessimism removal is off while measuring, because the input delays count from a register clock
# pin that shares the capture clock's tree, and its credit is no part of a view's arc. The slack lost to the
# derate is added to the arc: a setup or recovery arc then asks for the data earlier, and a hold or removal arc
# for it later. Returns the additions keyed by pin, related pin, type and edge.
proc check_arc_derates {lib_file} {
  set arcs [view_check_arcs $lib_file]
  set crpr $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set derated [check_arc_slacks $arcs]
  unset_timing_derate
  set nominal [check_arc_slacks $arcs]
  set ::sta_crpr_enabled $crpr
  set additions [dict create]
  dict for {key slack} $derated {
    set nominal_slack [dict get $nominal $key]
    if {$slack eq "" && $nominal_slack eq ""} continue
    if {$slack eq "" || $nominal_slack eq ""} {
      error "view derate: [join $key] is timed only with the derate on or only off"
    }
    dict set additions $key [expr {$nominal_slack - $slack}]
  }
  return $additions
}

# Rewrites the check tables of a view, adding each arc's addition to every entry of its rise and fall
# constraint. write_timing_model also writes checks that the constraints do not time (a hold check across
# clocks behind a false path), and those keep their values. Returns the number of arcs changed, the number
# left untimed, and the largest addition in ns with its arc.
proc write_check_derates {lib_file additions} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  set related ""
  set type ""
  set addition ""
  set in_values 0
  set changed {}
  set untimed {}
  set largest {0.0 ""}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] && [regexp {^(setup|hold|recovery|removal)_} $type]} {
      set key [list $pin $related $type $edge]
      if {[dict exists $additions $key]} {
        set addition [dict get $additions $key]
        dict set changed [list $pin $related $type] 1
        if {abs($addition) > abs([lindex $largest 0])} {
          set largest [list $addition [join $key]]
        }
      } else {
        dict set untimed [list $pin $related $type] 1
      }
    } elseif {$addition ne "" && ($in_values || [regexp {^\s*values\(} $line])} {
      set in_values 1
      set start 0
      while {[regexp -indices -start $start {"([^"]*)"} $line -> range]} {
        lassign $range first last
        set numbers [lmap value [split [string range $line $first $last] ,] {
          format %.5f [expr {[string trim $value] + $addition}]
        }]
        set text [join $numbers ,]
        set line [string replace $line $first $last $text]
        set start [expr {$first + [string length $text] + 1}]
      }
      if {[string match {*);*} $line]} {
        set addition ""
        set in_values 0
      }
    }
    lappend output $line
  }
  set channel [open $lib_file.derated w]
  puts -nonewline $channel [join $output \n]
  close $channel
  file rename -force $lib_file.derated $lib_file
  return [list [dict size $changed] [dict size $untimed] {*}$largest]
}
