# TRACE ONE CELL OF THE TOP
# Reports, for a named cell of a stage's database of the top, its master, its nets and loads, and the worst
# paths through its output in one mode: hold paths in shift, setup paths in func. It names the database when
# the cell is not in it. A diagnosis for the run records, not a check. Environment: the top flow's variables
# (FLOW_DIR, TOP_BUILD, SECTOR_VIEWS, TOP_SDC, TOP_SHIFT_SDC, NUM_CORES), TRACE_STAGE (database name under
# TOP_BUILD, without .odb), TRACE_CELL and TRACE_MODE (func or shift).
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set cell $::env(TRACE_CELL)
set mode $::env(TRACE_MODE)
if {$mode ni {func shift}} {
  error "trace: TRACE_MODE must be func or shift, not $mode"
}
load_stage $::env(TRACE_STAGE) {slow fast} [expr {$mode eq "shift" ? $::env(TOP_SHIFT_SDC) : $::env(TOP_SDC)}]
estimate_parasitics -placement
set inst [[ord::get_db_block] findInst $cell]
if {$inst eq "NULL"} {
  puts "trace: $cell is not in $::env(TRACE_STAGE).odb"
  exit 0
}
puts "trace: $cell is [[$inst getMaster] getName], A on [[[$inst findITerm A] getNet] getName], X on [[[$inst findITerm X] getNet] getName]"
foreach iterm [[[$inst findITerm X] getNet] getITerms] {
  puts "trace: X drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
  puts "trace: A net has port [$bterm getName]"
}
set delay [expr {$mode eq "shift" ? "min" : "max"}]
report_checks -path_delay $delay -through [get_pins $cell/X] -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay $delay -through [get_pins $cell/X] -digits 3
