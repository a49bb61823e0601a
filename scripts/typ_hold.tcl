source [file dirname [info script]]/load_level.tcl
set level $::env(TYP_LEVEL)
set mode $::env(TYP_MODE)
set odb_file $::env(TYP_ODB)
set spef_file [expr {[info exists ::env(TYP_SPEF)] ? $::env(TYP_SPEF) : ""}]
set out_dir $::env(TYP_OUT)
set sdc_file constraints/edt_$level.$mode.sdc
set name "TYP-HOLD $level $mode"
file mkdir $out_dir

# DESIGN AT THE TYPICAL CORNER
require_file $name $odb_file
require_file $name $sdc_file
read_level_libraries $name $level typ
read_db $odb_file

# Hold is judged on a built tree. Ideal clocks are taken only when asked for, on a database without a tree.
set block [ord::get_db_block]
set untreed {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "CLOCK" && ![string match clk_* [$port getName]]} continue
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 8} {
    lappend untreed [$port getName]
  }
}
if {[llength $untreed] == 0} {
  set ::clock_tree_built 1
  set clocks "propagated clocks"
} elseif {[info exists ::env(TYP_ALLOW_IDEAL)] && $::env(TYP_ALLOW_IDEAL)} {
  set clocks "ideal clocks, no tree on [join $untreed {, }]"
} else {
  check_fail $name "no clock tree on [join $untreed {, }], so hold cannot be judged"
}
read_sdc $sdc_file
if {[info exists ::env(TYP_EXTRA_SDC)] && $::env(TYP_EXTRA_SDC) ne ""} {
  require_file $name $::env(TYP_EXTRA_SDC)
  read_sdc $::env(TYP_EXTRA_SDC)
  puts "note: constraints added from $::env(TYP_EXTRA_SDC)"
}
set parasitics [read_level_parasitics $name $spef_file $out_dir/${level}_$mode]
puts "design [$block getName], mode $mode, database $odb_file, typical corner, $clocks, $parasitics"

# HOLD
set report $out_dir/${level}_$mode.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 3 >> $report
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violations 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0.0] {
  incr violations
}
puts [format "worst hold slack %.3f ns, %d endpoints below zero, report %s" $worst $violations $report]
if {$worst < 0.0} {
  puts "$name FAIL: negative hold slack"
  exit 1
}
puts "$name PASS"
