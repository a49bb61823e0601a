source $::env(FLOW_DIR)/load.tcl

# NETLIST
read_corners {slow}
read_lefs
read_verilog $::env(TOP_NETLIST)
link_design edt_top
source $platform/setRC.tcl
read_constraints $::env(TOP_SDC)
check_endpoints

# The mapper's buffers go now, because repair after placement sizes the real wires.
remove_buffers

# DIE AND CORE
# The partitions stand in sector order along the south edge above a strip of rows for the sample port buffers.
# The north band holds the top logic and the weight table. Sizes follow the partition abstract. The band over
# the partitions is 300 um, not the estimated 180. At 200 um, with the weight table moved out of the way, the
# global route already used about 670 horizontal tracks past the centre, nearly all of Metal3 and Metal5 there,
# and the table blocks Metal3 over 119 um of the band's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sector_master [[ord::get_db] findMaster edt_sector]
set sector_width [expr {[$sector_master getWidth] / double($dbu)}]
set sector_height [expr {[$sector_master getHeight] / double($dbu)}]

set site_width 0.48
set row_height 3.78
set margin_x 20.16               ;# die edge to the outer partitions
set core_inset_x 10.08
set core_inset_y 3.78
set channel 30.0                 ;# at most, between partitions
set strip_rows 3                 ;# sample port buffers, under the partitions
set band_height 300.0            ;# channel and band over the partitions

set pitch [expr {floor(($sector_width + $channel) / $site_width + 1e-6) * $site_width}]
set die_width [expr {ceil((2 * $margin_x + 3 * $pitch + $sector_width) / $site_width - 1e-6) * $site_width}]
set strip_top [expr {$core_inset_y + $strip_rows * $row_height}]
# The strip's top rail is centred on its last row edge, so the partitions stand one row above it. Flush with
# the edge, the rail's upper half lay in their Metal1 obstruction. Two tracks above it, the band's rows lost
# their supply vias to TopMetal1 east of the weight table (PSM-0069), so the gap keeps the row grid's offset.
set sector_y [expr {$strip_top + $row_height}]
set core_rows [expr {ceil(($sector_y - $core_inset_y + $sector_height + $band_height - $core_inset_y) / $row_height - 1e-6)}]
set core_top [expr {$core_inset_y + $core_rows * $row_height}]
set die_height [expr {$core_top + $core_inset_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] $core_top]

# The kit's Metal2 to Metal5 tracks miss the cell grid, so every signal layer gets the site pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Sector N is the Nth partition from the west, so its sample pins sit over its own feN ports. The partitions
# stand on the site and track grids, so their pins line up with the top's tracks.
set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "edt_sector"} {
    if {![regexp {^u_sector([0-3])$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no sector number"
    }
    lappend sectors [list $index $inst]
  }
}
if {[llength $sectors] != 4} {
  error "expected 4 partitions, found [llength $sectors]"
}
foreach entry [lsort -integer -index 0 $sectors] {
  lassign $entry index inst
  set x [expr {$margin_x + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $sector_y] -orientation R0
  puts [format "placed %s at %.2f %.2f" [$inst getName] $x $sector_y]
}

# WEIGHT TABLE
# Centred at the top of the band and unrotated, so that its pins on the south edge face the band's rows.
set ram_halo 10.0
set ram_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $weight_ram} {
    set ram_inst $inst
  }
}
if {$ram_inst eq ""} {
  error "no instance of $weight_ram"
}
set ram_master [$ram_inst getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_x [expr {floor(($die_width - $ram_width) / 2 / $site_width) * $site_width}]
set ram_y [expr {floor(($core_top - $ram_halo - $ram_height) / 0.42) * 0.42}]
place_macro -macro_name [$ram_inst getName] -location [list $ram_x $ram_y] -orientation R0
# place_macro snaps the macro to its own grid (0.42 um east of the asked x), so the halo is built from where
# the table landed.
set ram_box [$ram_inst getBBox]
set ram_x [expr {[$ram_box xMin] / double($dbu)}]
set ram_y [expr {[$ram_box yMin] / double($dbu)}]
puts [format "placed %s at %.2f %.2f" [$ram_inst getName] $ram_x $ram_y]

check_macros {edt_sector R0 RM_IHPSG13_1P_256x16_c2_bm_bist R0} $channel

# ROWS
# Rows stop 2 um short of a partition, which leaves pin access on both sides.
cut_rows -halo_width_x 2 -halo_width_y 0

# The weight table keeps 10 um clear for its pin escape and its Metal5 grid.
odb::dbBlockage_create $block \
  [expr {round(($ram_x - $ram_halo) * $dbu)}] [expr {round(($ram_y - $ram_halo) * $dbu)}] \
  [expr {round(($ram_x + $ram_width + $ram_halo) * $dbu)}] [expr {round(($ram_y + $ram_height + $ram_halo) * $dbu)}]

# The channels beside the partitions stay plain. Cells placed there reach the band only across the partitions,
# where the top has no horizontal layer, and 767 of them in the channels left global route with 33,051 overflow.
set band_bottom [expr {$sector_y + $sector_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($strip_top * $dbu) && [$box yMin] < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

puts [format "die %.2f x %.2f um, core %.2f x %.2f um, channel %.2f um, band %.2f um over the partitions" \
  $die_width $die_height [expr {$die_width - 2 * $core_inset_x}] [expr {$core_top - $core_inset_y}] \
  [expr {$pitch - $sector_width}] [expr {$die_height - $band_bottom}]]
write_db $top_build/floorplan.odb
