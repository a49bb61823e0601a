source [file dirname [info script]]/load_level.tcl
set level $::env(CLOCK_LEVEL)
set out_dir $::env(CLOCK_OUT)
set sdc_file $::env(CLOCK_SDC)
file mkdir $out_dir

# LIMITS
# Insertion and skew in ns. A partition counts from its own clock pins. The top counts from the block pins to
# every sink of the block, those inside the partitions included, and also holds each partition, as the top
# drives it, to the partition's limits from its pin.
set partition_limits [dict create clk_core {2.7 0.6} clk_fe {2.7 0.6}]
if {$level eq "sector"} {
  set limits $partition_limits
} elseif {$level eq "top"} {
  set limits [dict create clk_core {5.1 0.8} clk_fe0 {2.7 0.6} clk_fe1 {2.7 0.6} clk_fe2 {2.7 0.6} \
    clk_fe3 {2.7 0.6}]
} else {
  check_fail CLOCK-REPORT "unknown level $level"
}

# DESIGN AT THE SLOW CORNER
# The partition is read from its database. The top is read flat from the sign-off netlists of both levels with
# sign-off's slow SPEF of each, so every partition sink is timed through the top's real driver and wire.
require_file CLOCK-REPORT $sdc_file
set partitions {}
if {$level eq "sector"} {
  set odb_file $::env(CLOCK_ODB)
  set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  require_file CLOCK-REPORT $odb_file
  read_level_libraries CLOCK-REPORT sector slow
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set parasitics [read_level_parasitics CLOCK-REPORT $spef_file $out_dir/$level]
  set design "database $odb_file"
} else {
  set top_out $::env(CLOCK_TOP_OUT)
  set sector_out $::env(CLOCK_SECTOR_OUT)
  set top_netlist [expr {[info exists ::env(CLOCK_TOP_NETLIST)] ? $::env(CLOCK_TOP_NETLIST) : "$top_out/layout/final.v"}]
  set partitions [read_flat_block CLOCK-REPORT slow $top_netlist $top_out $sector_out]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set parasitics "sign-off SPEF of both levels"
  set design "netlists $top_netlist and $sector_out/layout/final.v"
}

# Insertion is a property of the tree, so the on-chip-variation derates of the constraints are taken off.
unset_timing_derate
puts "design edt_$level, $design, slow corner, $parasitics, no derate"

# ARRIVALS
# Every register, latch and macro clock pin that the clock reaches is a sink, and its rising arrival counts from
# the clock edge at the block pin, through the driving cell that the constraints put on the clock port.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
    set is_memory [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise] $is_memory]
  }
  return $arrivals
}

# Earliest and latest of a list of arrivals, with the flops and latches alone, as report lines and failures
proc judge {label arrivals insertion_limit skew_limit {origin 0.0}} {
  set lines {}
  set failures {}
  set earliest [lindex [lsort -real -index 1 $arrivals] 0]
  set latest [lindex [lsort -real -index 1 $arrivals] end]
  set early [expr {[lindex $earliest 1] - $origin}]
  set late [expr {[lindex $latest 1] - $origin}]
  set skew [expr {$late - $early}]
  lappend lines [format "%s: %d sinks, insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
    $label [llength $arrivals] $late $insertion_limit $skew $skew_limit]
  lappend lines [format "  earliest %s at %.3f ns" [lindex $earliest 0] $early]
  lappend lines [format "  latest %s at %.3f ns" [lindex $latest 0] $late]
  set registers [lmap entry $arrivals {expr {[lindex $entry 2] ? [continue] : [lindex $entry 1] - $origin}}]
  if {[llength $registers]} {
    set register_early [tcl::mathfunc::min {*}$registers]
    set register_late [tcl::mathfunc::max {*}$registers]
    lappend lines [format "  flops and latches alone: %.3f to %.3f ns, skew %.3f ns" $register_early \
      $register_late [expr {$register_late - $register_early}]]
  }
  if {$late > $insertion_limit} {
    lappend failures [format "%s: insertion %.3f ns above %.2f ns" $label $late $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.3f ns above %.2f ns" $label $skew $skew_limit]
  }
  return [list $lines $failures]
}

set failures {}
dict for {clock pair} $limits {
  lassign $pair insertion_limit skew_limit

  # The kit's fanout limit of 8 binds the trees, so a port that drives more pins has no tree yet.
  set port_net [get_nets -quiet $clock]
  if {[llength $port_net] != 1} {
    check_fail CLOCK-REPORT "no net $clock at the $clock port"
  }
  set root_loads [llength [get_pins -quiet -of_objects $port_net -filter "direction == input"]]
  if {$root_loads > 8} {
    lappend failures "$clock: the port drives $root_loads pins, so no clock tree is built"
  }

  set arrivals [sink_arrivals $clock]
  if {[llength $arrivals] == 0} {
    check_fail CLOCK-REPORT "$clock reaches no register"
  }
  lassign [judge $clock $arrivals $insertion_limit $skew_limit] lines found
  puts [join $lines \n]
  lappend failures {*}$found

  # Each partition from its own pin, with the transition that the top delivers there. The pin is read at the
  # one cell that the partition's clock port drives, its root buffer, beside the antenna diode.
  set partition_clock [expr {$clock eq "clk_core" ? "clk_core" : "clk_fe"}]
  foreach partition $partitions {
    set members [lsearch -all -inline -glob -index 0 $arrivals $partition/*]
    if {![llength $members]} continue
    set pin {}
    foreach load [get_pins -quiet -of_objects [get_nets $partition/$partition_clock] -filter "direction == input"] {
      if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]]} {
        lappend pin $load
      }
    }
    if {[llength $pin] != 1} {
      check_fail CLOCK-REPORT "$partition/$partition_clock drives [llength $pin] cells instead of its root buffer"
    }
    set pin_arrival [get_property $pin arrival_max_rise]
    set pin_slew [get_property $pin slew_max_rise]
    lassign [dict get $partition_limits $partition_clock] partition_insertion partition_skew
    lassign [judge "$partition/$partition_clock" $members $partition_insertion $partition_skew $pin_arrival] \
      lines found
    puts [format "  %s at %.3f ns, transition %.3f ns" [get_full_name $pin] $pin_arrival $pin_slew]
    puts [join [lmap line $lines {string cat "  " $line}] \n]
    lappend failures {*}$found
  }
}

# RESULT
if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK-REPORT FAIL: $failure"
  }
  exit 1
}
puts "CLOCK-REPORT PASS"
