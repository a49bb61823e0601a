set odb_file $::env(HOLD_ODB)
set limit_pct [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]
if {![file exists $odb_file]} {
  puts "HOLD-AREA FAIL: missing $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Standard-cell area leaves out fill and decap cells and the partitions and macros. A hold cell is a delay cell,
# or any cell that hold repair named hold*.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_dlygate* $name] || [string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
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
dict for {name count} $hold_masters {
  puts [format "  %-24s %6d" $name $count]
}
puts [format "hold cells %d, area %.1f um2" $hold_count $hold_area]
puts [format "standard-cell area %.1f um2" $cell_area]
puts [format "hold-buffer share %.2f%% against a limit of %.1f%%" $share $limit_pct]
if {$share >= $limit_pct} {
  puts "HOLD-AREA FAIL: hold buffers exceed the limit"
  exit 1
}
puts "HOLD-AREA PASS"
