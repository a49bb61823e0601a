source [file dirname [info script]]/load_level.tcl
set level $::env(DELAY_LEVEL)
set odb_file $::env(DELAY_ODB)
set spef_file [expr {[info exists ::env(DELAY_SPEF)] ? $::env(DELAY_SPEF) : ""}]
set out_dir $::env(DELAY_OUT)
set limit 0.3                        ;# ns of mission setup slack
set name "DELAY-CELLS $level"
file mkdir $out_dir

# DELAY CELLS ON TIGHT MISSION PATHS
# Every delay cell of the database, and every cell that a hold repair named, is listed with the worst mission
# setup slack at the slow corner of the paths through its output, where that slack is under the limit. The mode
# that asked for the cell follows from its name: the shift sessions name theirs hold_shift_* (tree stage) and
# eco_hold_shift_* (ECO); repair_timing -hold, which runs only in mission sessions, names its cells hold<N>, and
# the mission ECO names its own eco_hold_func_*. The clock balance's cells sit on clock nets, which no setup path
# runs through as data. A report, not a check: it fails only when it cannot run.
require_file $name $odb_file
read_level_libraries $name $level slow
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/edt_$level.func.sdc
set parasitics [read_level_parasitics $name $spef_file $out_dir/$level]

proc asking_mode {cell_name} {
  foreach {pattern mode} {hold_shift_* "shift, tree stage" eco_hold_shift_* "shift, ECO" eco_hold_func_* "func, ECO" \
    hold[0-9]* "func, repair_timing"} {
    if {[string match $pattern $cell_name]} {
      return $mode
    }
  }
  return "other"
}

set lines {}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell_name [$inst getName]
  set master [[$inst getMaster] getName]
  set mode [asking_mode $cell_name]
  if {[string match clock_balance* $cell_name] || (![string match sg13g2_dlygate* $master] && $mode eq "other")} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  incr counted
  set slack [get_property [get_pins $cell_name/X] slack_max]
  if {![string is double -strict $slack] || $slack >= $limit} continue
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $cell_name/X]] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend lines [list $slack [format "%7.3f ns  %-28s %-22s %-22s endpoint %s" $slack $cell_name $master \
    $mode $endpoint]]
}
set report $out_dir/${level}.rpt
set channel [open $report w]
puts $channel "$name: design [[ord::get_db_block] getName], database $odb_file, slow corner, $parasitics"
puts $channel "$counted delay and hold cells, [llength $lines] on mission paths under $limit ns of setup slack"
foreach item [lsort -real -index 0 $lines] {
  puts $channel [lindex $item 1]
}
close $channel
puts "$name: $counted delay and hold cells, [llength $lines] under $limit ns of mission setup slack, report $report"
