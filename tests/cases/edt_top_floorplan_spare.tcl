read_db $::env(FLOORPLAN_BAD_BASE)
set block [ord::get_db_block]

# ONE SPARE CLUSTER REMOVED
# The full cluster nearest the record FIFO's registers goes with its tie nets, so some of the FIFO's cells are
# left beyond reach.
set sum_x 0.0
set sum_y 0.0
set count 0
set clusters [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match u_records.* [$inst getName]]} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  } elseif {[regexp {^(spare_full_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [list $x $y]
  }
}
if {$count == 0 || [dict size $clusters] == 0} {
  error "no record FIFO registers or no full spare clusters in $::env(FLOORPLAN_BAD_BASE)"
}
set fifo_x [expr {$sum_x / $count}]
set fifo_y [expr {$sum_y / $count}]
set nearest ""
dict for {cluster points} $clusters {
  set distance [expr {hypot([lindex $points 0 0] - $fifo_x, [lindex $points 0 1] - $fifo_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $cluster]
  }
}
set cluster [lindex $nearest 1]

set insts [lmap inst [$block getInsts] {expr {[string match ${cluster}_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[string match ${cluster}_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
foreach inst $insts {
  odb::dbInst_destroy $inst
}
set removed [llength $insts]
puts "removed $removed cells of $cluster, the full cluster nearest the record FIFO"
write_db $::env(FLOORPLAN_BAD_ODB)
