source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# NETLIST
read_corners
read_physical
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
source $platform_dir/setRC.tcl
set_flow_dont_use

# DIE, CORE AND ROWS
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# The kit's Metal2 to Metal5 tracks miss the cell grid, so every signal layer gets the site pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# TIE CELLS AND SYNTHESIS BUFFERS
# Synthesis leaves one tie cell for every flop without a reset, so each load gets its own before buffers go.
repair_tie_fanout -separation 0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tiehi] -filter "direction == output"]
remove_buffers

# SAMPLE MACROS
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / $micron}]
set site_width [expr {[$site getWidth] / $micron}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $micron}]
set core_y [expr {[$core yMin] / $micron}]

set macro_x [expr {$core_x + ceil($macro_halo / $site_width) * $site_width}]
# Each slot starts on the first row at or above the previous macro's top plus its gap, so no gap shrinks.
proc on_row {y} {
  global core_y row_height
  return [expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-9) * $row_height}]
}
set slot_y [list [on_row [expr {$core_y + $south_strip_height + $macro_halo}]]]
foreach step [list $pin_band_height $back_to_back_gap $pin_band_height] {
  lappend slot_y [on_row [expr {[lindex $slot_y end] + $sample_ram_height + $step}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sample_ram_master} continue
  set name [$inst getName]
  if {![regexp $sample_ram_pattern $name -> index]} {
    error "sample macro $name has no slot"
  }
  lassign $macro_slot(u_ram$index) slot orient
  place_macro -macro_name $name -location [list $macro_x [lindex $slot_y $slot]] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed u_ram$index
}
if {[lsort -unique $placed] ne {u_ram0 u_ram1 u_ram2 u_ram3}} {
  error "sample macros found: $placed, expected u_ram0 to u_ram3"
}

# No rows under the macros and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set edge_name {north top south bottom east right west left}
foreach {side start end patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $edge_name $side]:$start-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10 -min_distance 2

report_design_area
write_stage floorplan
