source $::env(FLOW_DIR)/load.tcl
load_stage place {slow}

# A budget of 1 ps at every partition clock pin, which no driver meets.
set views $top_build/case_clock_transition
file mkdir $views
set channel [open $views/edt_sector_transition_slow.txt w]
foreach clock {clk_core clk_fe clk_cfg} {
  puts $channel "$clock slow 0.001"
}
close $channel
check_partition_clock_transitions {slow} $views/report.txt
