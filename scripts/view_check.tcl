source [file dirname [info script]]/handoff_libs.tcl
set side $::env(VIEW_SIDE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sector_dir $::env(HANDOFF_SECTOR_VIEWS)
set sdc_file $::env(VIEW_SDC)
set out_dir $::env(VIEW_OUT)
set tolerance 0.050                  ;# ns, the hold uncertainty
set name "VIEW-CHECK $corner"
set netlist $handoff_dir/edt_top.v
file mkdir $out_dir

# PORT CONSTRAINTS
# Both sides read the top's resolved mission constraints with every reference pin taken out, so each port
# budget counts from the ideal edge at the clock port, which the view's arcs are measured from.
require_file $name $sdc_file
require_file $name $netlist
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $text {} port_text
if {[regexp {get_pins|get_cells|get_nets} $port_text]} {
  check_fail $name "$sdc_file names inner objects besides reference pins"
}
set port_sdc $out_dir/ports_${side}_$corner.sdc
set channel [open $port_sdc w]
puts -nonewline $channel $port_text
close $channel

# DESIGN
# The view side wraps the top's Liberty cell in a netlist with the top's own ports. The hierarchical side links
# the top's routed netlist with the partition's timing views, as the top's sign-off times it. The flat side
# links the routed netlists of both levels, each with its own SPEF.
if {$side eq "view"} {
  read_handoff_libraries $name edt_sector $corner
  set view $handoff_dir/edt_top_$corner.lib
  require_file $name $view
  read_liberty $view
  set channel [open $netlist]
  set header {}
  while {[gets $channel line] >= 0 && ![string match { wire *} $line]} {
    lappend header $line
  }
  close $channel
  set header [join $header \n]
  if {![regexp {module edt_top \(([^;]*)\);} $header -> port_list]} {
    check_fail $name "no module header in $netlist"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set shell $out_dir/edt_top_shell_$corner.v
  set channel [open $shell w]
  puts $channel [string map {"module edt_top (" "module edt_top_shell ("} $header]
  puts $channel " edt_top u_top ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $channel endmodule
  close $channel
  read_verilog $shell
  link_design edt_top_shell
} else {
  set top_spef $handoff_dir/edt_top_$corner.spef
  require_file $name $top_spef
  if {$side eq "hier"} {
    read_handoff_libraries $name edt_top $corner
    read_verilog $netlist
    link_design edt_top
    read_spef $top_spef
  } else {
    read_handoff_libraries $name edt_sector $corner
    set sector_netlist $sector_dir/edt_sector.v
    set sector_spef $sector_dir/edt_sector_$corner.spef
    foreach file [list $sector_netlist $sector_spef] {
      require_file $name $file
    }
    read_verilog $netlist
    read_verilog $sector_netlist
    link_design edt_top
    read_spef $top_spef
    foreach partition {u_sector0 u_sector1 u_sector2 u_sector3} {
      read_spef -path $partition $sector_spef
    }
  }
}
read_sdc $port_sdc

# SIGN-OFF DERATE
# Every side keeps the constraints' 5% on-chip variation, as the chip's sign-off times it. On the view side the
# timer derates the clock-to-output arcs of the top's view as cell delays and takes its check arcs as written,
# with the derate of the paths behind each port already in them.
foreach {path_side factor} {early 0.95 late 1.05} {
  if {![regexp "set_timing_derate\[^\n\]*-$path_side (\[0-9.\]+)" $port_text -> value] ||
      abs($value - $factor) > 1e-6} {
    check_fail $name "$sdc_file does not set the sign-off derate of $factor ($path_side)"
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PORT SLACKS
# The slack at a port is that of the worst path through it, at the view's pins as in the flat design.
set table $out_dir/ports_${side}_$corner.txt
set channel [open $table w]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[llength [get_clocks -quiet $port_name]] || $port_name in {scan_en test_mode}} continue
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend slacks [expr {abs($slack) > 1e6 ? "none" : [format %.4f $slack]}]
  }
  puts $channel "$port_name [join $slacks { }]"
}
close $channel
puts "$name $side: port slacks in $table"
if {$side ne "flat"} {
  exit 0
}

# AGREEMENT
# Ports are grouped by interface, and each group gives its worst slack on each side and its largest difference
# of the view from the flat timing and from the hierarchical timing, for setup and for hold. The reset ports are
# shown but not judged: their bound ignores clock latency, which the view folds into its recovery arcs.
proc read_table {name file} {
  require_file $name $file
  set channel [open $file]
  set found [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line port_name setup hold
    dict set found $port_name [list $setup $hold]
  }
  close $channel
  return $found
}
set flat_slacks [read_table $name $table]
set hier_slacks [read_table $name $out_dir/ports_hier_$corner.txt]
set view_slacks [read_table $name $out_dir/ports_view_$corner.txt]

set failures {}
set groups [dict create]
dict for {port_name flat_pair} $flat_slacks {
  foreach other [list $hier_slacks $view_slacks] {
    if {![dict exists $other $port_name]} {
      check_fail $name "port $port_name is missing from one of the sides"
    }
  }
  regsub {\[\d+\]$} $port_name {[*]} group
  regsub {^(fe|rst_fe)\d} $group {\1N} group
  foreach check {setup hold} index {0 1} {
    set flat [lindex $flat_pair $index]
    set hier [lindex [dict get $hier_slacks $port_name] $index]
    set view [lindex [dict get $view_slacks $port_name] $index]
    if {$flat eq "none" && $view eq "none"} continue
    if {"none" in [list $flat $hier $view]} {
      lappend failures "$port_name $check is timed on some sides only (flat $flat, hierarchical $hier, view $view)"
      continue
    }
    dict lappend groups "$group $check" [list $port_name $flat $hier $view]
  }
}

set summary $out_dir/agreement_$corner.txt
set channel [open $summary w]
puts $channel [format "%-15s %-5s %5s %8s %8s %8s %10s %10s  %s" ports check count flat hier view "view-flat" \
  "view-hier" "worst port"]
dict for {key entries} $groups {
  lassign $key group check
  set worst_flat ""
  set worst_hier ""
  set worst_view ""
  set flat_error ""
  set hier_error ""
  foreach entry $entries {
    lassign $entry port_name flat hier view
    foreach variable {worst_flat worst_hier worst_view} value [list $flat $hier $view] {
      if {[set $variable] eq "" || $value < [set $variable]} {
        set $variable $value
      }
    }
    if {$flat_error eq "" || abs($view - $flat) > abs([lindex $flat_error 0])} {
      set flat_error [list [expr {$view - $flat}] $port_name]
    }
    if {$hier_error eq "" || abs($view - $hier) > abs($hier_error)} {
      set hier_error [expr {$view - $hier}]
    }
  }
  lassign $flat_error difference port_name
  set judged [expr {![string match rst_* $group]}]
  puts $channel [format "%-15s %-5s %5d %8.3f %8.3f %8.3f %+10.3f %+10.3f  %s%s" $group $check [llength $entries] \
    $worst_flat $worst_hier $worst_view $difference $hier_error $port_name [expr {$judged ? "" : " (not judged)"}]]
  if {$judged && abs($difference) > $tolerance} {
    lappend failures [format "%s %s: view differs from flat by %+.3f ns at %s" $group $check $difference $port_name]
  }
}
close $channel
set channel [open $summary]
puts -nonewline [read $channel]
close $channel
if {[llength $failures]} {
  check_fail $name "[llength $failures] port groups beyond [format %.3f $tolerance] ns, first: [lindex $failures 0]"
}
puts "$name PASS"
