# Run as: openroad -exit -no_init -threads 4 scripts/port_budgets.tcl
# with FLOW_DIR (flow/edt_top), TOP_BUILD, SECTOR_VIEWS, TOP_SDC, SECTOR_SDC, NUM_CORES, BUDGET_STAGE (a top stage
# from cts on) and BUDGET_OUT (a folder for the report).
foreach name {FLOW_DIR TOP_BUILD SECTOR_VIEWS TOP_SDC SECTOR_SDC BUDGET_STAGE BUDGET_OUT} {
  if {![info exists ::env($name)]} {
    puts "PORT BUDGETS FAIL: $name is not set"
    exit 1
  }
}
set stage $::env(BUDGET_STAGE)
set out_dir $::env(BUDGET_OUT)
file mkdir $out_dir
source $::env(FLOW_DIR)/load.tcl

# DESIGN
# Clocks are propagated, and the partition's registers hang behind its view. A stage with corner SPEF files is
# read with the slow one, and the others with the global-route or placement estimate. The final stage adds only
# fill to the ECO's database, so it is read with the ECO's files.
set ::clock_tree_built 1
load_stage $stage {slow} "" 0
set top_build $::env(TOP_BUILD)
set spef_stage [expr {$stage eq "final" ? "eco" : $stage}]
if {[file exists $top_build/${spef_stage}_slow.spef]} {
  read_spef -corner slow $top_build/${spef_stage}_slow.spef
  set parasitics "$spef_stage SPEF at slow"
} elseif {$stage in {groute route} && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# PARTITION BUDGETS
set period 8.333
set uncertainty 0.25
set budgets [partition_port_budgets]
set budget [dict map {group entry} $budgets {lindex $entry 1}]
set insertion_file $::env(SECTOR_VIEWS)/edt_sector_clock_slow.txt
if {![file exists $insertion_file] || ![regexp -line {^clk_core slow \S+ (\S+) \S+$} [read [open $insertion_file]] -> mean_insertion]} {
  puts "PORT BUDGETS FAIL: no mean clk_core insertion in $insertion_file"
  exit 1
}

# TOP SIDE
# For an input, the partition assumes the data at its pin by the budget after its mean register arrival, so the
# top needs the latest arrival there less that mean. For an output, the partition delivers by the period less
# the uncertainty and the budget, and the top needs the budget that puts this at the pin's required time.
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}
set block [ord::get_db_block]
set report [open $out_dir/port_budgets_$stage.txt w]
puts $report "# $stage, $parasitics, slow corner, partition mean clk_core insertion [format %.3f $mean_insertion] ns"
puts $report "# group, timed pins, unread pins, budget ns, top side needed ns (worst), pin, slack of the budget ns"
dict for {group entry} $budgets {
  set direction [lindex $entry 0]
  set worst -1e9
  set worst_pin ""
  set pins 0
  set unread 0
  foreach index {0 1 2 3} {
    set clock_pin [get_pins u_sector$index/clk_core]
    set clock_arrival [pin_time $clock_pin arrival_max_rise]
    if {$clock_arrival eq ""} {
      puts "PORT BUDGETS FAIL: no clock arrival at u_sector$index/clk_core"
      exit 1
    }
    set mean [expr {$clock_arrival + $mean_insertion}]
    foreach pin [get_pins u_sector$index/${group}_*] {
      if {[get_property $pin direction] ne $direction} continue
      set arrival [tcl::mathfunc::max {*}[lmap edge {rise fall} {
        set value [pin_time $pin arrival_max_$edge]
        expr {$value eq "" ? -1e9 : $value}
      }]]
      if {$arrival < -1e8} {
        puts "PORT BUDGETS FAIL: no arrival at [get_full_name $pin]"
        exit 1
      }
      # An output that the top leaves unread (the valid of sectors 1 to 3) has no required time.
      set slack [pin_time $pin slack_max]
      if {$slack eq ""} {
        incr unread
        continue
      }
      incr pins
      if {$direction eq "input"} {
        set need [expr {$arrival - $mean}]
      } else {
        set need [expr {$mean + $period - $uncertainty - ($arrival + $slack)}]
      }
      if {$need > $worst} {
        set worst $need
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$pins == 0} {
    puts "PORT BUDGETS FAIL: no pin of group $group"
    exit 1
  }
  puts $report [format "%s %d %d %.3f %.3f %s %.3f" $group $pins $unread [dict get $budget $group] $worst $worst_pin \
    [expr {[dict get $budget $group] - $worst}]]
}

# TOP WIRES
# The specification's estimate of the top side: each pin's longest route to the first registers of its cone
# (from the launching registers for the read inputs), at 0.725 ns/mm of buffered wire, with the launch, the top
# logic, the capture setup and the block's skew of its table. The route is the Manhattan distance from the pin.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set fixed [dict create rd {0.45 0.0 0.0} sum {0.0 2.0 0.15} wr {0.0 1.6 0.15}]
set skew 0.8
puts $report "# group, longest route um, pin, top side estimate ns (launch, wire, logic, setup, skew), budget ns"
dict for {group entry} $budgets {
  set direction [lindex $entry 0]
  set longest 0.0
  set longest_pin ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "edt_sector"} continue
    foreach iterm [$inst getITerms] {
      if {![string match ${group}_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set cone [pin_cone [list [$iterm getNet]] [expr {$direction eq "output" ? "forward" : "backward"}]]
      foreach register [lmap cell $cone {expr {[$cell findITerm CLK] ne "NULL" ? $cell : [continue]}}] {
        set box [$register getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / $micron}]
        if {$distance > $longest} {
          set longest $distance
          set longest_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  lassign [dict get $fixed $group] launch logic setup
  set wire [expr {$longest / 1000.0 * 0.725}]
  set estimate [expr {$launch + $wire + $logic + $setup + $skew}]
  puts $report [format "%s %.0f %s %.2f (%.2f, %.2f, %.2f, %.2f, %.2f) %.3f" $group $longest $longest_pin $estimate \
    $launch $wire $logic $setup $skew [dict get $budget $group]]
}
close $report
puts [read [open $out_dir/port_budgets_$stage.txt]]
