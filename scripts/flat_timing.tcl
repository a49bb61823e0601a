source [file dirname [info script]]/load_level.tcl
set sector_out $::env(FLAT_SECTOR_OUT)
set top_out $::env(FLAT_TOP_OUT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set name "FLAT-TIMING $corner $mode"
set library_corner [dict get {slow slow typical typ fast fast} $corner]
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/edt_top.$mode.sdc"}]
set sector_sdc_file constraints/edt_sector.$mode.sdc
file mkdir $out_dir

# LIBRARIES, NETLISTS AND PARASITICS
foreach file [list $sdc_file $sector_sdc_file] {
  require_file $name $file
}
set partitions [read_flat_block $name $library_corner $top_out/layout/final.v $top_out $sector_out]
set corner_name [dict get $cell_corner $library_corner]

# BUDGET REFERENCE
# A port budget counts from the mean arrival of its clock at our port registers (specification, section Clock
# trees). The top's sign-off sees the partitions as timing views, so its at_mean_arrival averages the top's own
# registers of clk_core and clk_cfg, and finds no register of clk_feN, whose capture registers are inside the
# partitions, so the sample port budgets count from the edge at the clk_feN pin. Flat, the same call would
# average the partitions' registers too, which moves the clk_core reference and puts the clk_feN reference
# behind the partitions' clk_fe trees. So the flat session takes the mean over the top's own registers alone,
# and a clock that has none there keeps the edge at its pin.
proc top_registers_first {} {
  if {[info commands ::clock_arrival::every_latency] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
  }
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      set own [dict filter $pins script {pin corners} {
        expr {![string match {u_sector[0-3]/*} [sta::get_full_name $pin]]}
      }]
      if {[dict size $own]} {
        dict set found $clock $own
      }
    }
    return $found
  }
}

set sdc_source "source /opt/signoff/sdc.tcl"
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
if {[llength [regexp -all -inline -line "^[string map {. \\.} $sdc_source]\$" $sdc_text]] != 1} {
  check_fail $name "$sdc_file does not source the sign-off helper once as '$sdc_source'"
}
set flat_sdc $out_dir/edt_top.${corner}_$mode.flat.sdc
set stream [open $flat_sdc w]
puts -nonewline $stream [string map [list $sdc_source "$sdc_source\ntop_registers_first"] $sdc_text]
close $stream

set ::clock_tree_built 1
read_sdc $flat_sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "budget reference $corner $mode: $clock at $pin"
}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  if {![llength [array names ::clock_arrival::chosen $clock_name,*]]} {
    puts "budget reference $corner $mode: $clock_name at its pin"
  }
}

# PARTITION EXCEPTIONS
# The top's constraints name only the top's own crossings. The partition's mission constraints bound its
# write-time synchronizers (clk_fe to clk_core) and its chains (clk_core to clk_fe and clk_cfg) to one clk_core
# period with no hold check, and cut setup to its scan outputs, which mission mode never reads. The same
# exceptions are applied here, with each partition's clk_fe taken by its sector's clock.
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

# Every false path that the partition's constraints of this mode set on its own pins is read from that file and
# set on the same pins of each partition, so the two never drift apart.
set sector_sdc [open $sector_sdc_file]
set sector_lines [split [read $sector_sdc] \n]
close $sector_sdc
foreach line $sector_lines {
  if {![string match "set_false_path *get_pins*" $line]} {
    continue
  }
  if {![regexp {^(set_false_path .*)\[get_pins \{([^\}]+)\}\]\s*$} $line -> command pattern]} {
    check_fail $name "cannot read the partition exception '$line'"
  }
  foreach partition $partitions {
    set pins [get_pins -quiet $partition/$pattern]
    if {![llength $pins]} {
      check_fail $name "the partition exception on $pattern matches nothing in $partition"
    }
    {*}$command $pins
  }
  puts "partition exception on every instance: $command\[get_pins {$pattern}\]"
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

# PARTITION EDGES
# The 20 worst paths through a partition pin stand beside the top's sign-off slack at the same endpoint, as
# that run read it through the partition's timing view. Sign-off's endpoint is the partition pin where a path
# enters a partition, and its startpoint the partition pin where a path leaves one.
proc partition_of {pin_name} {
  if {[regexp {^(u_sector[0-3])/} $pin_name -> partition]} {
    return $partition
  }
  return top
}

# The partition pin on the net of a leaf pin inside a partition, whose net is named after the port
proc edge_pin {pin} {
  set net [get_full_name [get_nets -of_objects $pin]]
  set edge [get_pins -quiet $net]
  if {[llength $edge] != 1} {
    return ""
  }
  return $net
}

proc signoff_slacks {file} {
  set slacks [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - delay - - slack endpoint startpoint
    set key [list $delay $endpoint]
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 0]} {
      dict set slacks $key [list $slack $startpoint]
    }
  }
  close $stream
  return $slacks
}

set signoff_file $top_out/timing/$mode/$corner_name/sta.tsv
set signoff_slacks [dict create]
if {[file exists $signoff_file]} {
  set signoff_slacks [signoff_slacks $signoff_file]
}
set edge_pins {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {![string match clk_* [get_name $pin]]} {
      lappend edge_pins $pin
    }
  }
}
set checks [dict create max setup min hold]
set table_delays [expr {$corner eq "slow" ? {max min} : ($corner eq "fast" ? {min} : {})}]
if {[llength $table_delays]} {
  set table $out_dir/edges_${corner}_$mode.txt
  set stream [open $table w]
  foreach delay $table_delays {
    puts $stream "$mode $corner [dict get $checks $delay]: flat slack and top sign-off slack at the same endpoint\
      (ns, * above 20 ps apart)"
    if {![dict size $signoff_slacks]} {
      puts $stream "no sign-off timing report at $signoff_file"
    }
    puts $stream [format "%8s %8s %8s  %-28s %-28s %s" flat sign-off diff "sign-off start" "sign-off end" \
      "flat start -> end"]
    set ranked {}
    foreach path_end [find_timing_paths -path_delay $delay -through $edge_pins -group_path_count 20 \
        -endpoint_path_count 1] {
      lappend ranked [list [sta::time_sta_ui [$path_end slack]] $path_end]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
      lassign $entry flat_slack path_end
      set path [$path_end path]
      set pins [lreverse [$path pins]]
      set pins [lrange $pins [lsearch -exact $pins [[$path start_path] pin]] end]
      set start [get_full_name [lindex $pins 0]]
      set end [get_full_name [$path_end pin]]
      set leaving ""
      set entering ""
      set previous [lindex $pins 0]
      foreach pin [lrange $pins 1 end] {
        set from [partition_of [get_full_name $previous]]
        set to [partition_of [get_full_name $pin]]
        if {$from ne $to && $from ne "top" && $leaving eq ""} {
          set leaving [edge_pin $previous]
        }
        if {$from ne $to && $to ne "top"} {
          set entering [edge_pin $pin]
        }
        set previous $pin
      }
      set signoff_start [expr {$leaving ne "" ? $leaving : [regsub {/[A-Z_]+$} $start ""]}]
      set signoff_end [expr {$entering ne "" ? $entering : $end}]
      set key [list $delay $signoff_end]
      set signoff_slack -
      set difference -
      if {[dict exists $signoff_slacks $key]} {
        lassign [dict get $signoff_slacks $key] signoff_slack reported_start
        set difference [format %+.3f [expr {$flat_slack - $signoff_slack}]]
        set signoff_slack [format %.3f $signoff_slack]
        if {[regsub {/[A-Z_]+$} $reported_start ""] ne $signoff_start} {
          set signoff_start "$reported_start (other start)"
        }
      }
      if {$difference ne "-" && abs($difference) > 0.020} {
        set difference "$difference*"
      }
      puts $stream [format "%8.3f %8s %8s  %-28s %-28s %s -> %s" $flat_slack $signoff_slack $difference \
        $signoff_start $signoff_end $start $end]
    }
    puts $stream ""
  }
  close $stream
  puts "partition edges: $table"
  set stream [open $table]
  puts -nonewline [read $stream]
  close $stream
}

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
