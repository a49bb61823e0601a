source [file dirname [info script]]/handoff_libs.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set sdc_file $::env(HANDOFF_SDC)
set report $::env(HANDOFF_REPORT)
set tolerance 0.001                  ;# ns
set name "SDC-CHECK $level $mode $corner"
set corner_name [dict get $corner_names $corner]

# SIGN-OFF FIGURES
# Each figure is read from the run's report and from the worst-slack lines of its timing session, which must agree.
set json_file $signoff_dir/report.json
set facts_file $signoff_dir/timing/$mode/$corner_name/sta.tsv
require_file $name $json_file
require_file $name $facts_file
set channel [open $json_file]
set json [read $channel]
close $channel
set channel [open $facts_file]
set facts [read $channel]
close $channel
foreach {check side} {setup max hold min} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $json -> figure]} {
    check_fail $name "$json_file has no figure $key"
  }
  if {![regexp -line "^worst\t$side\t(\[-0-9.eE+\]+)$" $facts -> worst]} {
    check_fail $name "$facts_file has no worst $side line"
  }
  if {abs($figure - $worst) > 1e-6} {
    check_fail $name "$key is $figure in the report but $worst in $facts_file"
  }
  set signoff($check) $figure
}

# HAND-OFF VIEWS ONLY
set netlist $handoff_dir/$level.v
set spef_file $handoff_dir/${level}_$corner.spef
foreach file [list $netlist $spef_file $sdc_file] {
  require_file $name $file
}
read_handoff_libraries $name $level $corner
read_verilog $netlist
link_design $level
read_spef $spef_file
require_annotation $name

# A name in the SDC that matches nothing only warns, so the session's output is searched for the warning.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  check_fail $name "reading $sdc_file failed: $message"
}
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $text]
if {[llength $unmatched]} {
  check_fail $name "$sdc_file names objects that do not exist: [lindex $unmatched 0]"
}

# Session settings that an SDC cannot carry, as sign-off sets them.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# HOLD REPORT
file mkdir [file dirname $report]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 3 >> $report

# WORST SLACK
set measured(setup) [sta::time_sta_ui [sta::worst_slack_cmd max]]
set measured(hold) [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failures {}
foreach check {setup hold} {
  set difference [expr {$measured($check) - $signoff($check)}]
  puts [format "sdc %s %s %s %s WNS: hand-off %.6f ns, sign-off %.6f ns, difference %+.6f ns" $level $mode \
    $corner $check $measured($check) $signoff($check) $difference]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s WNS differs from sign-off by %+.3f ns" $check $difference]
  }
}

# EVERY ENDPOINT
# Sign-off lists the worst path of every endpoint in each path group. The worst of each endpoint and check
# must agree too, so that a budget off the worst path is caught as well. Names are compared without escapes,
# because the layout database and the Verilog reader escape them differently.
set expected [dict create]
foreach line [split $facts \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role - slack pin_name
  set key [list $side $role [string map {\\ {}} $pin_name]]
  if {![dict exists $expected $key] || $slack < [dict get $expected $key]} {
    dict set expected $key $slack
  }
}
set found [dict create]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key [list $side [$path_end check_role] [string map {\\ {}} [get_full_name [$path_end pin]]]]
    set slack [expr {1e9 * [$path_end slack]}]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
      dict set found $key $slack
    }
  }
}
set differing 0
set largest 0.0
set largest_key ""
dict for {key slack} $expected {
  if {![dict exists $found $key]} {
    incr differing
    set largest_key "$key missing"
    continue
  }
  set difference [expr {[dict get $found $key] - $slack}]
  if {abs($difference) > $tolerance} {
    incr differing
  }
  if {abs($difference) > abs($largest)} {
    set largest $difference
    set largest_key $key
  }
}
set extra 0
dict for {key slack} $found {
  if {![dict exists $expected $key]} {
    incr extra
  }
}
puts [format "sdc %s %s %s endpoints: %d in sign-off, %d here, %d differ by over %.3f ns, largest %+.6f ns%s" \
  $level $mode $corner [dict size $expected] [dict size $found] $differing $tolerance $largest \
  [expr {$differing ? " ($largest_key)" : ""}]]
if {[dict size $expected] == 0} {
  lappend failures "no endpoint slack in $facts_file"
}
if {$differing > 0 || $extra > 0} {
  lappend failures "$differing endpoints differ from sign-off and $extra are timed here only"
}
if {[llength $failures]} {
  check_fail $name [join $failures ", "]
}
puts "$name PASS"
