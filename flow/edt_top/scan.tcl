source $::env(FLOW_DIR)/load.tcl
load_stage pins {slow}

# SCAN FLOPS
# Every flop becomes its scan twin before the grid is built, because scan_replace crashes on IHP once the grid
# exists. The two chains of the top's own flops are stitched by location after placement.
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  }
}
puts "scan flops: $scan, flops left without scan: $plain"
if {$plain > 0} {
  error "$plain flops were not replaced by scan flops"
}

write_db $top_build/scan.odb
