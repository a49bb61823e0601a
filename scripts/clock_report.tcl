source [file dirname [info script]]/load_level.tcl
set level $::env(CLOCK_LEVEL)
set out_dir $::env(CLOCK_OUT)
set odb_file $::env(CLOCK_ODB)
set sdc_file $::env(CLOCK_SDC)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
file mkdir $out_dir
file delete $out_dir/clock_$level.txt

# LIMITS
# Insertion and skew in ns. A partition counts from its own clock pins, and the top counts from the block pin to
# every register of the block, those inside the partitions included.
if {$level eq "sector"} {
  set limits [dict create clk_core {2.7 0.6} clk_fe {2.7 0.6}]
} elseif {$level eq "top"} {
  set limits [dict create clk_core {5.1 0.8}]
} else {
  check_fail CLOCK-REPORT "unknown level $level"
}
if {[info exists ::env(CLOCK_LIMIT_SCALE)]} {
  dict for {clock pair} $limits {
    dict set limits $clock [lmap value $pair {expr {$value * $::env(CLOCK_LIMIT_SCALE)}}]
  }
  puts "note: limits scaled by $::env(CLOCK_LIMIT_SCALE)"
}

# DESIGN AT THE SLOW CORNER
require_file CLOCK-REPORT $odb_file
require_file CLOCK-REPORT $sdc_file
read_level_libraries CLOCK-REPORT $level slow
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
set parasitics [read_level_parasitics CLOCK-REPORT $spef_file $out_dir/$level]

# Insertion is a property of the tree, so the on-chip-variation derates of the constraints are taken off.
unset_timing_derate
puts "design [[ord::get_db_block] getName], database $odb_file, slow corner, $parasitics, no derate"

# PARTITION REGISTERS
# At the top, each partition's clk_core pin stands for the registers behind it, which arrive later by the
# partition's own earliest and latest insertion from that pin.
set partition_pins {}
if {$level eq "top"} {
  set partition_file $::env(CLOCK_PARTITION)
  require_file CLOCK-REPORT $partition_file
  set partition [dict create]
  set handle [open $partition_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      dict set partition [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $handle
  if {![dict exists $partition clk_core]} {
    check_fail CLOCK-REPORT "$partition_file gives no clk_core insertion"
  }
  lassign [dict get $partition clk_core] partition_early partition_late
  puts [format "partition clk_core insertion from its pin: %.3f to %.3f ns (%s)" \
    $partition_early $partition_late $partition_file]
  foreach cell [get_cells -filter "ref_name == edt_sector"] {
    lappend partition_pins [get_full_name $cell]/clk_core
  }
  if {[llength $partition_pins] != 4} {
    check_fail CLOCK-REPORT "found [llength $partition_pins] partitions instead of 4"
  }
}

# ARRIVALS
# Every register, latch and macro clock pin that the clock reaches is a sink. Its rising arrival counts from the
# clock edge, through the driving cell that the constraints put on the clock port, so a partition's figure
# includes one buffer delay that the top's own tree also gives.
set failures {}
set summary {}
dict for {clock pair} $limits {
  lassign $pair insertion_limit skew_limit
  set root_loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]

  set arrivals {}
  set register_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
    if {[get_full_name $pin] in $partition_pins} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list [get_full_name $pin] $arrival $arrival]
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      lappend register_arrivals $arrival
    }
  }
  foreach name $partition_pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "  %s at %.3f ns" $name $arrival]
    lappend arrivals [list "$name (partition registers)" [expr {$arrival + $partition_early}] \
      [expr {$arrival + $partition_late}]]
  }
  if {[llength $arrivals] == 0} {
    check_fail CLOCK-REPORT "$clock reaches no register"
  }

  set earliest [lindex [lsort -real -index 1 $arrivals] 0]
  set latest [lindex [lsort -real -index 2 $arrivals] end]
  set early [lindex $earliest 1]
  set late [lindex $latest 2]
  set skew [expr {$late - $early}]
  puts [format "%s: %d sinks, insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
    $clock [llength $arrivals] $late $insertion_limit $skew $skew_limit]
  puts [format "  earliest %s at %.3f ns" [lindex $earliest 0] $early]
  puts [format "  latest %s at %.3f ns" [lindex $latest 0] $late]
  if {[llength $register_arrivals]} {
    set register_early [tcl::mathfunc::min {*}$register_arrivals]
    set register_late [tcl::mathfunc::max {*}$register_arrivals]
    puts [format "  flops and latches alone: %.3f to %.3f ns, skew %.3f ns" $register_early $register_late \
      [expr {$register_late - $register_early}]]
  }
  lappend summary "$clock $early $late"

  # The kit's fanout limit of 8 binds the trees, so a port that drives more pins has no tree yet.
  if {$root_loads > 8} {
    lappend failures "$clock: the port drives $root_loads pins, so no clock tree is built"
  }
  if {$late > $insertion_limit} {
    lappend failures [format "%s: insertion %.3f ns above %.2f ns" $clock $late $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.3f ns above %.2f ns" $clock $skew $skew_limit]
  }
}

# RESULT
# The partition's earliest and latest insertion are kept for the top's report.
set handle [open $out_dir/clock_$level.txt w]
puts $handle [join $summary \n]
close $handle
if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK-REPORT FAIL: $failure"
  }
  exit 1
}
puts "CLOCK-REPORT PASS"
