# Run as: openroad -exit -no_init scripts/power_sources.tcl with SOURCES_ODB (a top database from the grid
# stage on) and SOURCES_LEF_DIR (the partition views folder). Prints the [power] sources of signoff/edt_top.toml:
# one point on each TopMetal2 strap at the west and east ends, 3 um inside the die.
foreach name {SOURCES_ODB SOURCES_LEF_DIR} {
  if {![info exists ::env($name)]} {
    puts "POWER SOURCES FAIL: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $::env(SOURCES_LEF_DIR)/edt_sector.lef
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu) + 3.0}]
set east [expr {[$die xMax] / double($dbu) - 3.0}]

# STRAPS
# Only the main straps count, which span the die from edge to edge; the south strip's narrow pair (4 um) is
# left out.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "POWER SOURCES FAIL: no net $net_name"
    exit 1
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] > [$die xMin] + 3 * $dbu || [$box xMax] < [$die xMax] - 3 * $dbu} continue
      if {[$box getDY] < 5 * $dbu} continue
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set centres [lsort -real -unique $centres]
  if {![llength $centres]} {
    puts "POWER SOURCES FAIL: no TopMetal2 strap of $net_name spans the die"
    exit 1
  }
  puts "sources.$net_name = \["
  foreach y $centres {
    puts [format "  \[\"TopMetal2\", %.2f, %.2f\], \[\"TopMetal2\", %.2f, %.2f\]," $west $y $east $y]
  }
  puts "\]"
}
