source [file dirname [info script]]/load_level.tcl
set sector_out $::env(FLAT_SECTOR_OUT)
set top_out $::env(FLAT_TOP_OUT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set name "FLAT-TIMING $corner $mode"
set library_corner [dict get {slow slow typical typ fast fast} $corner]
set sdc_file constraints/edt_top.$mode.sdc
file mkdir $out_dir

# LIBRARIES
foreach file [list $cell_dir/sg13g2_stdcell_[dict get $cell_corner $library_corner].lib \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner $library_corner].lib \
    $sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist_[dict get $sram_corner $library_corner].lib] {
  require_file $name $file
  read_liberty $file
}

# NETLISTS AND PARASITICS
# The partition netlist is read after the top's, so that its module stands in every partition instance.
# Sign-off names each SPEF after its corner's full Liberty name.
set partitions {u_sector0 u_sector1 u_sector2 u_sector3}
set spef_name [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
foreach file [list $top_out/layout/final.v $sector_out/layout/final.v $top_out/parasitics/$spef_name \
    $sector_out/parasitics/$spef_name $sdc_file] {
  require_file $name $file
}
read_verilog $top_out/layout/final.v
read_verilog $sector_out/layout/final.v
link_design edt_top
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition]] != 1} {
    check_fail $name "the top netlist has no instance $partition"
  }
}
read_spef $top_out/parasitics/$spef_name
foreach partition $partitions {
  read_spef -path $partition $sector_out/parasitics/$spef_name
}

set ::clock_tree_built 1
read_sdc $sdc_file

# PARTITION EXCEPTIONS
# The top's constraints name only the top's own crossings. The partition's mission constraints bound its
# write-time synchronizers (clk_fe to clk_core) and its chains (clk_core to clk_fe and clk_cfg) to one clk_core
# period with no hold check, and cut setup to its scan outputs, which mission mode never reads. The same
# exceptions are applied here, with each partition's clk_fe taken by its sector's clock. Its shift constraints
# add nothing that the top's lack.
if {$mode eq "func"} {
  set core [get_clocks clk_core]
  foreach sector {0 1 2 3} {
    set fe [get_clocks clk_fe$sector]
    set_max_delay 8.333 -ignore_clock_latency -from $fe -to $core
    set_false_path -hold -from $fe -to $core
    set_max_delay 8.333 -ignore_clock_latency -from $core -to $fe
    set_false_path -hold -from $core -to $fe
  }
  set_max_delay 8.333 -ignore_clock_latency -from $core -to [get_clocks clk_cfg]
  set_false_path -hold -from $core -to [get_clocks clk_cfg]
  set_false_path -setup -through [get_pins {u_sector*/scan_out[*]}]
}
report_parasitic_annotation > $out_dir/annotation_${corner}_$mode.rpt

# PATHS
# Setup is judged at the slow corner and hold at every corner, as the specification's corners say.
set report $out_dir/timing_${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -digits 3 -fields {slew capacitance} >> $report
report_checks -path_delay min -digits 3 -fields {slew capacitance} >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "flat %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, report %s" $corner $mode \
  $setup $setup_total $hold $report]

set failures {}
if {$corner eq "slow" && $setup < 0.0} {
  lappend failures "negative setup slack"
}
if {$hold < 0.0} {
  lappend failures "negative hold slack"
}
if {[llength $failures]} {
  check_fail $name [join $failures ", "]
}
puts "$name PASS"
