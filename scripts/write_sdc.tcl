source [file dirname [info script]]/handoff_libs.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set out_file $::env(HANDOFF_SDC)
set name "WRITE-SDC $level $mode $corner"
set corner_name [dict get $corner_names $corner]
set sdc_file $::env(HANDOFF_CONSTRAINTS)/$level.$mode.sdc

# SIGN-OFF SESSION
# The layout database, Liberty and SPEF are the ones that sign-off timed, and the project SDC is sourced from
# the project root after ::clock_tree_built is set, so at_mean_arrival picks the same reference register.
# The SPEF is read with its own hierarchy divider, as sign-off reads it.
set odb_file $signoff_dir/layout/final.odb
set spef_file $signoff_dir/parasitics/$corner_name.spef
foreach file [list $odb_file $spef_file $sdc_file] {
  require_file $name $file
}
read_handoff_libraries $name $level $corner
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
require_annotation $name
set ::clock_tree_built 1
source $sdc_file

# Sign-off propagates every clock and times with on-chip variation, recovery and removal, and gating checks.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# RESOLVED CONSTRAINTS
file mkdir [file dirname $out_file]
write_sdc -no_timestamp -digits 6 $out_file

# write_sdc leaves out the units and the analysis type, which the sign-off timing depends on.
set channel [open $out_file]
set text [read $channel]
close $channel
set channel [open $out_file w]
puts $channel "set_units -time ns -capacitance pF"
puts -nonewline $channel $text
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
close $channel
# CLOCK ARRIVAL
# The mean register arrival of each clock, from which the port budgets count, and the arrival at the clock pins
# of the partitions, in ns from the edge at the clock port.
if {[info exists ::env(HANDOFF_CLOCKS)]} {
  set channel [open $::env(HANDOFF_CLOCKS) w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set mean [mean_clock_arrival $clock_name]
    if {$mean == 0.0} {
      set mean "none (no register of its own)"
    } else {
      set mean [format %.3f $mean]
    }
    puts $channel [format "mean %-10s %s" $clock_name $mean]
  }
  foreach pin [get_pins -quiet {u_sector*/clk_*}] {
    puts $channel [format "pin  %-20s early %.3f late %.3f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $channel
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: setup WNS %.6f ns, hold WNS %.6f ns, written %s" $name $setup $hold $out_file]
