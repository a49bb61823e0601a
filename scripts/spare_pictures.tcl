# Run in the GUI session (openroad -gui, offscreen), which alone can highlight.
set odb_file $::env(PICTURE_ODB)
set out_dir $::env(PICTURE_OUT)
file mkdir $out_dir
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every layer is hidden, so cells are drawn as outlines and the highlighted spares stand out.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list "Layers/[$layer getName]" false]
}
select -type Inst -name spare_* -highlight 0

# WHOLE TOP
set die [$block getDieArea]
save_image -width 1600 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  {*}$hidden $out_dir/spares_top.png

# ONE CLUSTER
# The full cluster nearest the middle of the die, framed 40 um round its cells.
set middle [expr {[$die xMax] / 2.0}]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_full_\d+)_} [$inst getName] -> cluster]} continue
  dict lappend clusters $cluster [$inst getBBox]
}
set nearest ""
foreach {cluster boxes} $clusters {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set distance [expr {abs(($x0 + $x1) / 2.0 - $middle)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $cluster $x0 $y0 $x1 $y1]
  }
}
lassign $nearest distance cluster x0 y0 x1 y1
set frame [lmap value [list [expr {$x0 - 40 * $dbu}] [expr {$y0 - 40 * $dbu}] [expr {$x1 + 40 * $dbu}] \
  [expr {$y1 + 40 * $dbu}]] {expr {$value / double($dbu)}}]
save_image -width 1200 -area $frame $out_dir/spares_cluster.png
puts "pictures: $out_dir/spares_top.png, $out_dir/spares_cluster.png ($cluster, [format {%.1f %.1f %.1f %.1f} {*}$frame] um)"
