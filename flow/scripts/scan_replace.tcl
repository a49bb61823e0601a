source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_stage floorplan

# SCAN FLOPS
# Every flop becomes a scan flop before the grid is built, because scan_replace crashes on this kit once the
# grid exists. The chains are stitched by location after placement.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
report_dft_config
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set cell [$master getName]
  if {[string match $scan_flop_pattern $cell]} {
    incr scan
  } elseif {[string match sg13g2_df* $cell]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0 || $scan == 0} {
  error "$plain flops were not replaced by scan flops"
}

write_stage scan
