source $::env(FLOW_DIR)/load.tcl
load_stage stitch {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set reports $top_build/reports
file mkdir $reports

# CLUSTER CONTENTS
# The spare flop is the scan flop that the scan stage swapped in, the most common one in the design.
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    dict incr flop_counts $master_name
  }
}
set scan_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set full_cells [list sg13g2_inv_1 sg13g2_buf_8 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
  sg13g2_nand4_1 sg13g2_or4_1 sg13g2_nor3_1 sg13g2_or3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 \
  sg13g2_mux2_1 $scan_flop]
set strip_cells {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_2 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tie_master sg13g2_tielo
set tie_fanout 8                   ;# Liberty's fanout limit

# REACH
# Every row site of the band lies within full_reach of a full cluster's centre, and every row site of the south
# strip within strip_reach of a strip cluster's centre, so the cells that later stages add (tree, repair and
# hold buffers) are reached as well as today's. The clusters are planned on 10 um bins of row area with the
# planning margin held back, which covers the bin size and the spread of a cluster's cells around its centre.
set full_reach 150.0               ;# um
set strip_reach 300.0              ;# um
set planning_margin 12.0           ;# um
set bin_size 10.0                  ;# um

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# A target is any placed top cell but ties, fill, diodes and spares.
proc is_target {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pattern {sg13g2_tie* sg13g2_fill* sg13g2_decap* sg13g2_antenna*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# BAND AND STRIP
set band_bottom 0
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edt_sector"} continue
  set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
}
set targets [dict create band {} strip {}]
foreach inst [$block getInsts] {
  if {![is_target $inst]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMin] >= $band_bottom} {
    dict lappend targets band [list $x $y $inst]
  } elseif {[$box yMax] <= $strip_top} {
    dict lappend targets strip [list $x $y $inst]
  }
}
puts "spare targets: [llength [dict get $targets band]] cells in the band, [llength [dict get $targets strip]] in the strip"

# ROW OCCUPANCY
# One character a site, 1 where a cell or a blockage takes it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
set occupancy {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows $row
  lappend occupancy [string repeat 0 [expr {[$box dx] / $site_width}]]
}

proc mark {row_index x0 x1} {
  global rows occupancy site_width
  set box [[lindex $rows $row_index] getBBox]
  set first [expr {max(0, ($x0 - [$box xMin]) / $site_width)}]
  set last [expr {min([string length [lindex $occupancy $row_index]], \
    ($x1 - [$box xMin] + $site_width - 1) / $site_width) - 1}]
  if {$last < $first} return
  lset occupancy $row_index [string replace [lindex $occupancy $row_index] $first $last \
    [string repeat 1 [expr {$last - $first + 1}]]]
}

# Rows are indexed by their bottom edge, so a cell or blockage finds the rows that it covers.
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend rows_at [[[lindex $rows $index] getBBox] yMin] $index
}
set row_height [[[lindex $rows 0] getSite] getHeight]

proc mark_box {box} {
  global rows_at row_height
  dict for {y indices} $rows_at {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
    foreach index $indices {
      mark $index [$box xMin] [$box xMax]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    mark_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  mark_box [$blockage getBBox]
}

# Free area in um2 of the rows that cross a window around a point in um.
proc free_area {x y half_width half_height} {
  global rows occupancy site_width row_height dbu
  set free 0
  foreach row $rows text $occupancy {
    set box [$row getBBox]
    if {abs([um [expr {[$box yMin] + $row_height / 2}]] - $y) > $half_height} continue
    set first [expr {max(0, int((($x - $half_width) * $dbu - [$box xMin]) / $site_width))}]
    set last [expr {int((($x + $half_width) * $dbu - [$box xMin]) / $site_width)}]
    if {$last < 0 || $first >= [string length $text]} continue
    incr free [regexp -all 0 [string range $text $first $last]]
  }
  return [expr {$free * [um $site_width] * [um $row_height]}]
}

# CLUSTER PLAN
# Bins of row area between two heights in um, blockages left out, each of weight 1.
proc row_bins {low high} {
  global block bin_size
  set bins [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $low || $y > $high} continue
    for {set bin_x [expr {int([um [$box xMin]] / $bin_size)}]} {($bin_x + 0.5) * $bin_size < [um [$box xMax]]} {incr bin_x} {
      set x [expr {($bin_x + 0.5) * $bin_size}]
      set blocked 0
      foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {$x > [um [$keep xMin]] && $x < [um [$keep xMax]] && $y > [um [$keep yMin]] && $y < [um [$keep yMax]]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        dict set bins [list $bin_x [expr {int($y / $bin_size)}]] 1
      }
    }
  }
  return $bins
}

# Bins within reach of a point in um.
proc bins_reached {bins x y radius} {
  global bin_size
  set reached {}
  set span [expr {int(ceil($radius / $bin_size))}]
  set centre_x [expr {int($x / $bin_size)}]
  set centre_y [expr {int($y / $bin_size)}]
  for {set bin_x [expr {$centre_x - $span}]} {$bin_x <= $centre_x + $span} {incr bin_x} {
    for {set bin_y [expr {$centre_y - $span}]} {$bin_y <= $centre_y + $span} {incr bin_y} {
      if {![dict exists $bins [list $bin_x $bin_y]]} continue
      if {hypot(($bin_x + 0.5) * $bin_size - $x, ($bin_y + 0.5) * $bin_size - $y) <= $radius} {
        lappend reached [list $bin_x $bin_y]
      }
    }
  }
  return $reached
}

# The point nearest the given one, on a 10 um grid within 60 um, with free rows of 2.5 times the cluster's area
# within 40 um, so that the cluster stays compact.
proc cluster_site {x y low high cluster_area} {
  set offsets {}
  for {set dx -60} {$dx <= 60} {incr dx 10} {
    for {set dy -60} {$dy <= 60} {incr dy 10} {
      lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set site_y [expr {min(max($y + $dy, $low), $high)}]
    if {[free_area [expr {$x + $dx}] $site_y 40.0 8.0] >= 2.5 * $cluster_area} {
      return [list [expr {$x + $dx}] $site_y]
    }
  }
  error "spares: no room for a cluster within 60 um of $x $y um"
}

# Clusters stand on a lattice of rows between two heights in um: the number of rows that needs the fewest
# clusters, each row's clusters spaced by the chord that the reach leaves at a row's half height. A lattice
# point moves to the nearest site with room, and any bin then left beyond reach gets a cluster of its own.
# Last, a cluster whose bins are all reached by others goes.
proc plan_clusters {bins reach low high cluster_area} {
  global planning_margin block bin_size
  set core [$block getCoreArea]
  set west [um [$core xMin]]
  set width [um [$core dx]]
  set height [expr {$high - $low}]
  set radius [expr {$reach - $planning_margin}]
  set lattice ""
  for {set rows 1} {$rows <= 8} {incr rows} {
    set half [expr {$height / (2.0 * $rows)}]
    if {$half >= $radius} continue
    set columns [expr {int(ceil($width / (2.0 * sqrt($radius * $radius - $half * $half))))}]
    if {$lattice eq "" || $rows * $columns < [lindex $lattice 0] * [lindex $lattice 1]} {
      set lattice [list $rows $columns]
    }
  }
  lassign $lattice rows columns

  set chosen {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$low + $height * (2 * $row + 1) / (2.0 * $rows)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$west + $width * (2 * $column + 1) / (2.0 * $columns)}]
      lappend chosen [cluster_site $x $y $low $high $cluster_area]
    }
  }

  set left $bins
  foreach site $chosen {
    foreach key [bins_reached $bins {*}$site $radius] {
      dict unset left $key
    }
  }
  while {[dict size $left]} {
    lassign [lindex [lsort -index 0 -integer [dict keys $left]] 0] bin_x bin_y
    set site [cluster_site [expr {($bin_x + 0.5) * $bin_size}] [expr {($bin_y + 0.5) * $bin_size}] $low $high \
      $cluster_area]
    set reached [bins_reached $left {*}$site $radius]
    if {![llength $reached]} {
      error "spares: the bin at [expr {$bin_x * $bin_size}] [expr {$bin_y * $bin_size}] um has no site for a cluster in reach"
    }
    lappend chosen $site
    foreach key $reached {
      dict unset left $key
    }
  }

  set reached_count [dict create]
  set covered [dict create]
  foreach site $chosen {
    dict set covered $site [bins_reached $bins {*}$site $radius]
    foreach key [dict get $covered $site] {
      dict incr reached_count $key
    }
  }
  set kept {}
  foreach site [lreverse $chosen] {
    set needed 0
    foreach key [dict get $covered $site] {
      if {[dict get $reached_count $key] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $site
    } else {
      foreach key [dict get $covered $site] {
        dict incr reached_count $key -1
      }
    }
  }
  puts [format "spare lattice %.0f to %.0f um: %d rows of %d, %d clusters kept" $low $high $rows $columns \
    [llength $kept]]
  return [lsort -real -index 0 $kept]
}

set full_area 0.0
foreach name $full_cells {
  set full_area [expr {$full_area + [area_of [$db findMaster $name]]}]
}
set strip_area 0.0
foreach name $strip_cells {
  set strip_area [expr {$strip_area + [area_of [$db findMaster $name]]}]
}
set core [$block getCoreArea]
set plans [dict create]
dict set plans full [plan_clusters [row_bins [um $band_bottom] [um [$core yMax]]] $full_reach [um $band_bottom] \
  [um [$core yMax]] $full_area]
dict set plans strip [plan_clusters [row_bins [um [$core yMin]] [um $strip_top]] $strip_reach [um [$core yMin]] \
  [um $strip_top] $strip_area]
puts "spare clusters planned: [llength [dict get $plans full]] full, [llength [dict get $plans strip]] strip"

# CELL SITES
# Each cell takes the free run of sites nearest the cluster's centre, in the rows within search_rows of it.
set search_rows 6
proc take_site {master x y} {
  global rows occupancy site_width row_height search_rows dbu
  set width [expr {[$master getWidth] / $site_width}]
  set run [string repeat 0 $width]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set text [lindex $occupancy $index]
    set box [[lindex $rows $index] getBBox]
    set row_y [expr {[$box yMin] + $row_height / 2}]
    if {abs($row_y - $y * $dbu) > $search_rows * $row_height} continue
    set centre [expr {int(($x * $dbu - [$box xMin]) / $site_width) - $width / 2}]
    set right [string first $run $text [expr {max(0, $centre)}]]
    set left [string last $run $text [expr {max(0, $centre) + $width - 1}]]
    foreach start [list $right $left] {
      if {$start < 0} continue
      set cost [expr {abs($start - $centre) * $site_width + abs($row_y - $y * $dbu)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $start]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$master getName] near $x $y um"
  }
  lassign $best cost index start
  set row [lindex $rows $index]
  set x0 [expr {[[$row getBBox] xMin] + $start * $site_width}]
  mark $index $x0 [expr {$x0 + [$master getWidth]}]
  return [list $x0 [[$row getBBox] yMin] [$row getOrient]]
}

# CLUSTERS
# Every input is tied low through tie cells of the cluster, eight loads at most each, so the flop's clock is a
# constant. The gates and ties are kept from repair. The flop is not, because a dont_touch flop stops the tree
# builder (ODB-0370), and it needs no protection: it drives nothing and lies on no timing path.
set created {}
dict for {kind centres} $plans {
  set masters [expr {$kind eq "full" ? $full_cells : $strip_cells}]
  set index 0
  foreach centre $centres {
    lassign $centre x y
    set prefix spare_${kind}_$index
    set inputs {}
    set cells {}
    set position 0
    foreach name $masters {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${position}_$name]
      incr position
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$tie]
      set net [odb::dbNet_create $block ${prefix}_low_$tie]
      [$inst findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $inst
    }

    # Widest cells first, so that the flop lands nearest the centre.
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
      lassign [take_site [$inst getMaster] $x $y] site_x site_y orient
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus PLACED
      lappend created $inst
    }
    incr index
  }
}

# The supplies are connected before dont_touch is set, because global_connect skips such cells.
global_connect
foreach inst $created {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    $inst setDoNotTouch 1
  }
}

# LEGALITY
# The existing cells are locked, so only a spare that the site search left illegal can move.
set planned [dict create]
foreach inst $created {
  dict set planned $inst [$inst getLocation]
}
set existing [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $planned $inst]} {
    dict set existing $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [dict keys $existing] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc moved_cells {locations} {
  set moved 0
  set furthest 0.0
  dict for {inst location} $locations {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      incr moved
      set furthest [expr {max($furthest, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
    }
  }
  return [format "%d moved, up to %.2f um" $moved $furthest]
}
puts "spare placement: existing cells [moved_cells $existing], spares [moved_cells $planned] by legalisation"

# REACH ON THE PLACED CLUSTERS
# A cluster's centre is the centre of its cells' bounding box.
set boxes [dict create]
foreach inst $created {
  regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  if {![dict exists $boxes $cluster]} {
    dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $boxes $cluster] x0 y0 x1 y1
  dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set report [open $reports/spares.txt w]
foreach {area kind reach} [list band full $full_reach strip strip $strip_reach] {
  set centres {}
  dict for {cluster box} $boxes {
    if {![string match spare_${kind}_* $cluster]} continue
    lassign $box x0 y0 x1 y1
    lappend centres [list $cluster [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
  }
  set worst [list 0.0 "" ""]
  set served [dict create]
  foreach target [dict get $targets $area] {
    lassign $target x y inst
    set nearest ""
    foreach centre $centres {
      lassign $centre cluster cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $cluster]
      }
    }
    dict incr served [lindex $nearest 1]
    if {[lindex $nearest 0] > [lindex $worst 0]} {
      set worst [list {*}$nearest [$inst getName]]
    }
  }
  foreach centre $centres {
    lassign $centre cluster cx cy
    puts $report [format "%s %.1f %.1f um, nearest to %d cells" $cluster $cx $cy \
      [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}]]
  }
  lassign $worst distance cluster name
  set line [format "spare reach %s: %d clusters, worst %s at %.1f um from %s (limit %.0f um)" $area \
    [llength $centres] $name $distance $cluster $reach]
  puts $line
  puts $report $line
  if {$distance > $reach} {
    error "spares: $name lies [format %.1f $distance] um from the nearest $kind cluster, over $reach um"
  }
}

# AREA
set spare_area 0.0
set by_master [dict create]
foreach inst $created {
  set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  dict incr by_master [[$inst getMaster] getName]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set line [format "spare cells: %d, %.0f um2, %.2f%% of %.0f um2 of top cells" [llength $created] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $line
puts $report $line
dict for {name count} $by_master {
  puts $report "$name $count"
}
close $report

# CHECKS
# Mission mode leaves the scan data pins untimed, as at the stitch stage.
set ::scan_pins {/SCD$}
check_endpoints
check_supplies

estimate_parasitics -placement
report_slack spares {slow fast}

write_db $top_build/spares.odb
