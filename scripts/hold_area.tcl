set odb_file $::env(HOLD_ODB)
set limit_pct [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]
if {![file exists $odb_file]} {
  puts "HOLD-AREA FAIL: missing $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD CELLS
# repair_timing -hold names its cells hold<N> at every stage that runs it (clock tree, shift-mode repair, global
# route and the ECO), and the ECO names the delay cells that it puts on single pins eco_hold_*. Every delay
# cell counts too, whatever its name.
set hold_names {hold* eco_hold*}
set delay_masters {sg13g2_dlygate*}

# STANDARD-CELL AREA
# Every cell of class CORE, tie cells among them. Fill and decap (CORE SPACER), well taps, antenna diodes, end
# caps, pads, the SRAM macros and the partitions are left out. Spare cells (spare_*) are left out too, both from
# the hold cells, though the strip's spares include delay cells, and from the area that the share divides by,
# so that they cannot dilute it.
set spare_names spare_*
set spare_area 0.0
set spare_count 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_kinds [dict create]
set left_out [dict create]
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || $type ne "CORE"} {
    set class [expr {[$master isBlock] ? "BLOCK" : $type}]
    dict set left_out $class [expr {[dict exists $left_out $class] ? [dict get $left_out $class] + $area : $area}]
    continue
  }
  set name [$inst getName]
  if {[string match $spare_names $name]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  set matched ""
  foreach pattern $hold_names {
    if {[string match $pattern $name]} {
      set matched $pattern
    }
  }
  foreach pattern $delay_masters {
    if {$matched eq "" && [string match $pattern $master_name]} {
      set matched "other names"
    }
  }
  if {$matched ne ""} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_kinds [list $matched $master_name]
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# REPORT
if {$cell_area <= 0.0} {
  puts "HOLD-AREA FAIL: $odb_file holds no standard cells"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "design %s, database %s" [$block getName] $odb_file]
if {$routed == 0} {
  puts "note: no net is routed, so hold repair may not have run on this database yet"
}
puts "hold cells, by name and master:"
dict for {kind count} $hold_kinds {
  lassign $kind pattern master_name
  puts [format "  %-12s %-24s %6d" $pattern $master_name $count]
}
set totals {}
foreach pattern [concat $hold_names [list "other names"]] {
  set total 0
  dict for {kind count} $hold_kinds {
    if {[lindex $kind 0] eq $pattern} {
      incr total $count
    }
  }
  lappend totals "$pattern $total"
}
puts "hold cells by name: [join $totals {, }] (delay cells under other names: $delay_masters)"
puts "left out of the standard-cell area:"
dict for {class area} $left_out {
  puts [format "  %-18s %12.1f um2" $class $area]
}
puts [format "  %-18s %12.1f um2" "spares ($spare_count)" $spare_area]
puts [format "hold cells %d, area %.1f um2" $hold_count $hold_area]
puts [format "standard-cell area %.1f um2" $cell_area]
puts [format "hold-buffer share with the spares counted in the cell area: %.2f%%" \
  [expr {100.0 * $hold_area / ($cell_area + $spare_area)}]]
puts [format "hold-buffer share %.2f%% against a limit of %.1f%%" $share $limit_pct]
if {$share >= $limit_pct} {
  puts "HOLD-AREA FAIL: hold buffers exceed the limit"
  exit 1
}
puts "HOLD-AREA PASS"
