# Run as: openroad -exit -no_init -threads 4 scripts/band_report.tcl
# with BAND_ODB (a partition database from the place stage on), BAND_OUT (a folder for the report) and
# PROJECT_DIR. Reports each pin band of the partition's macro column (Floorplan, Partition, in the
# specification): its row area, the standard-cell area placed in it, fill cells aside, and its share of
# global-route overflow and usage. The global route is run afresh in this session with the route stage's
# layer adjustments, on the database as it is, with its detailed wires dropped in this session only.
foreach name {BAND_ODB BAND_OUT PROJECT_DIR} {
  if {![info exists ::env($name)]} {
    puts "BAND REPORT FAIL: $name is not set"
    exit 1
  }
}
set build_dir [file dirname $::env(BAND_ODB)]
set ::env(BUILD_DIR) $build_dir
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_physical
read_db $::env(BAND_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $::env(BAND_OUT)

# BANDS
# A band lies between the facing macros of a pair, from the core's west edge to the column's east halo.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sample_ram_master} continue
  if {![regexp $sample_ram_pattern [$inst getName] -> index]} {
    puts "BAND REPORT FAIL: sample macro [$inst getName] has no index"
    exit 1
  }
  dict set macros $index [$inst getBBox]
}
if {[lsort [dict keys $macros]] ne {0 1 2 3}} {
  puts "BAND REPORT FAIL: expected u_ram0 to u_ram3, found [dict keys $macros]"
  exit 1
}
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [expr {[[dict get $macros 0] xMax] + round($macro_halo * $micron)}]
set bands [dict create \
  lower [list $x0 [[dict get $macros 0] yMax] $x1 [[dict get $macros 1] yMin]] \
  upper [list $x0 [[dict get $macros 2] yMax] $x1 [[dict get $macros 3] yMin]]]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# ROWS AND CELLS
set report [open $::env(BAND_OUT)/bands.txt w]
puts $report "# band, height um, row area um2, cell area um2 (fill aside), cells, delay cells, tie cells, registers"
dict for {band box} $bands {
  lassign $box bx0 by0 bx1 by1
  set rows 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set w [expr {min([$rbox xMax], $bx1) - max([$rbox xMin], $bx0)}]
    set h [expr {min([$rbox yMax], $by1) - max([$rbox yMin], $by0)}]
    if {$w > 0 && $h > 0} {
      set rows [expr {$rows + $w * $h / $micron / $micron}]
    }
  }
  set area 0.0
  set cells 0
  set delays 0
  set ties 0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[lsearch -exact $fill_cells $name] >= 0} continue
    set ibox [$inst getBBox]
    if {![inside [expr {([$ibox xMin] + [$ibox xMax]) / 2}] [expr {([$ibox yMin] + [$ibox yMax]) / 2}] $box]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    incr cells
    if {[string match sg13g2_dlygate* $name]} { incr delays }
    if {[string match sg13g2_tie* $name]} { incr ties }
    if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} { incr registers }
  }
  puts $report [format "%s %.2f %.0f %.0f %d %d %d %d" $band [expr {($by1 - $by0) / $micron}] $rows $area \
    $cells $delays $ties $registers]
}

# GLOBAL ROUTE
# The detailed wires of a routed database go first, because the global router leaves routed nets alone.
# Each band's usage is the length of the route guides inside it on each signal layer, over the track length
# that the layer offers there after the route stage's adjustment. Overflow is counted from the router's
# congestion report, whose boxes are the global-route cells short of tracks; a route with no overflow writes no
# report, which only the router's own total of zero may stand for.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_resources
set congestion $::env(BAND_OUT)/congestion.rpt
file delete $congestion
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> max_h max_v total_overflow]} {
  puts "BAND REPORT FAIL: no overflow total in the global route's log"
  exit 1
}
set overflow [dict create lower 0 upper 0]
if {[file exists $congestion]} {
  set text [read [open $congestion]]
  foreach {all bx0 by0 bx1 by1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set cx [expr {($bx0 + $bx1) / 2.0 * $micron}]
    set cy [expr {($by0 + $by1) / 2.0 * $micron}]
    dict for {band box} $bands {
      if {[inside $cx $cy $box]} {
        dict incr overflow $band
      }
    }
  }
} elseif {$total_overflow != 0} {
  puts "BAND REPORT FAIL: the router reports $total_overflow overflow but wrote no congestion report"
  exit 1
}

set tech [ord::get_db_tech]
puts $report "# band, layer, guide length um, track length um, usage %"
dict for {band box} $bands {
  lassign $box bx0 by0 bx1 by1
  foreach {layer_name adjustment} $layer_adjustment {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [$layer getPitch]
    set span [expr {$horizontal ? ($by1 - $by0) : ($bx1 - $bx0)}]
    set run [expr {$horizontal ? ($bx1 - $bx0) : ($by1 - $by0)}]
    set tracks [expr {$span / double($pitch) * $run / $micron * (1.0 - $adjustment)}]
    set length 0.0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $layer_name} continue
        set g [$guide getBox]
        set w [expr {min([$g xMax], $bx1) - max([$g xMin], $bx0)}]
        set h [expr {min([$g yMax], $by1) - max([$g yMin], $by0)}]
        if {$w <= 0 || $h <= 0} continue
        # A guide is a run of global-route cells one cell wide; its length is along the layer's direction.
        set length [expr {$length + ($horizontal ? $w : $h) / $micron}]
      }
    }
    puts $report [format "%s %s %.0f %.0f %.1f" $band $layer_name $length $tracks \
      [expr {100.0 * $length / $tracks}]]
  }
}
puts $report [format "# overflow: the router's total %d; global-route cells short of tracks: lower %d, upper %d" \
  $total_overflow [dict get $overflow lower] [dict get $overflow upper]]
close $report
puts [read [open $::env(BAND_OUT)/bands.txt]]
