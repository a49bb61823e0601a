source $::env(FLOW_DIR)/load.tcl
load_stage scan {slow}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITIONS AND WEIGHT TABLE
set sectors {}
set weight_table {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "edt_sector"} {
    lappend sectors $inst
  } elseif {$master eq $weight_ram} {
    lappend weight_table $inst
  }
}
set sectors [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sectors]
set first [[lindex $sectors 0] getBBox]
set second [[lindex $sectors 1] getBBox]
set sector_pitch [expr {([$second xMin] - [$first xMin]) / double($dbu)}]
set channel_centre [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu}]

# TOPMETAL1
# Pairs repeat 12 times per partition pitch from the centre of the first channel, so that every channel
# carries one pair down to the south strip. Over the partitions they stop at the partitions' own straps.
set tm1_width 5.0
set tm1_spacing 5.0
set tm1_pitch [expr {round($sector_pitch / 12 * 200) / 200.0}]
set pair_start [expr {$channel_centre - $tm1_width - $tm1_spacing / 2 - [$core xMin] / double($dbu)}]
set tm1_offset [expr {round(fmod($pair_start, $tm1_pitch) * 200) / 200.0}]

# TOPMETAL2
# 8 um straps of each net every 75.6 um cover 10.6% of the block per net. Release 1.1's 6 um (7.9%) dropped
# 0.935% over 4.13 mm from the fed ends, and the drop grows with length over height, to about 1.09% over the
# 3:1 outline against the top's 1.0% share. The nets alternate evenly, so every partition strap meets both.
set tm2_width 8.0
set tm2_pitch 75.6
set tm2_spacing [expr {$tm2_pitch / 2 - $tm2_width}]
set tm2_offset 14.0

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch -offset $tm2_offset \
  -extend_to_boundary
# The south strip has no TopMetal1 of its own under the partitions, so a narrow pair of its own lies over it
# and takes the short TopMetal1 stubs there.
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing 2.0 -pitch 20.0 -offset 0.6 -number_of_straps 1 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITION SUPPLY PINS
# A partition's supply pins are its TopMetal1 straps, joined here to the TopMetal2 straps above. The 10 um halo
# under a partition leaves the strip's TopMetal1 stubs long enough to reach both the rails and the narrow pair.
define_pdn_grid -macro -name partitions -instances [lmap inst $sectors {$inst getName}] -halo {2.0 10.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# WEIGHT TABLE
# Metal5 straps cross the table's upright Metal4 supply pins and join the band's TopMetal1. At a 20 um pitch
# they leave four fifths of Metal5 over the table to the signals that pass the centre of the band.
define_pdn_grid -macro -name weight_table -instances [lmap inst $weight_table {$inst getName}] -halo 10.0 \
  -grid_over_boundary
add_pdn_stripe -grid weight_table -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid weight_table -layers {Metal4 Metal5}
add_pdn_connect -grid weight_table -layers {Metal5 TopMetal1}

pdngen

# TOPMETAL2 COVER
set die_area [expr {[$die dx] / double($dbu) * [$die dy] / double($dbu)}]
foreach net_name {VDD VSS} {
  set area 0.0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        set area [expr {$area + [$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
      }
    }
  }
  set cover [expr {100.0 * $area / $die_area}]
  puts [format "TopMetal2 cover of %s: %.2f%%" $net_name $cover]
  if {$cover < 6.0} {
    error [format "TopMetal2 covers %.2f%% of the block for %s, under 6%%" $cover $net_name]
  }
}

check_supplies

write_db $top_build/grid.odb
