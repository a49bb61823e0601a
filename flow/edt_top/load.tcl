set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(SECTOR_VIEWS)
set weight_ram RM_IHPSG13_1P_256x16_c2_bm_bist
set top_build $::env(TOP_BUILD)

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/../common/eco.tcl

# Cells, weight table and partition abstract at the named corners
proc read_corners {corners} {
  global platform sram views weight_ram
  set cell_lib [dict create \
    slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C]
  set ram_lib [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/[dict get $cell_lib $corner].lib
    read_liberty -corner $corner $sram/lib/${weight_ram}_[dict get $ram_lib $corner].lib
    read_liberty -corner $corner $views/edt_sector_$corner.lib
  }
}

proc read_lefs {} {
  global platform sram views weight_ram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/$weight_ram.lef
  read_lef $views/edt_sector.lef
}

# The clock gates and the lockup latch are placed on purpose only.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*}

# PORT CONES
# The cells from the given nets forward to the first registers, or backward to the registers that launch them,
# those registers included.
proc pin_cone {nets direction} {
  set seen [dict create]
  set cells [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set cells [$inst getName] $inst
      if {[$inst findITerm CLK] ne "NULL"} continue
      foreach next [$inst getITerms] {
        if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict values $cells]
}

# PARTITION PORT BUDGETS
# Maximum delay of each clk_core port group after the partition's mean register arrival, from the partition's
# mission constraints, as a dict of group to direction and budget in ns.
proc partition_port_budgets {} {
  set file $::env(SECTOR_SDC)
  set channel [open $file]
  set text [read $channel]
  close $channel
  set budgets [dict create]
  foreach {group kind variable} {rd input read_inputs sum output sum_outputs wr output write_outputs} {
    if {![regexp -line "^set_${kind}_delay \\{\\*\\}\\\$core_clock -max (\[0-9.\]+) \\\$$variable\$" $text -> value]} {
      error "no maximum $kind delay of \$$variable in $file"
    }
    dict set budgets $group [list $kind $value]
  }
  return $budgets
}

# The views give the partition's own delays, which lie well inside its budgets, and repair against them alone
# left the top with 1.2 ns less than the sum budget in release 1.1. The repair sessions therefore time every
# partition clk_core output at its budget and every read input against its budget, at the slow corner, so a
# partition that uses its whole budget still meets the top. Output delays are assigned below the late cell
# derate, which the timer applies to them too.
proc assign_partition_budgets {} {
  global views
  set period 8.333
  set uncertainty 0.25
  set derate 1.05
  set file $views/edt_sector_clock_slow.txt
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^clk_core slow \S+ (\S+) \S+$} $text -> mean_insertion]} {
    error "no mean clk_core insertion in $file"
  }
  set assigned 0
  dict for {group entry} [partition_port_budgets] {
    lassign $entry kind budget
    foreach inst [get_cells -filter "ref_name == edt_sector" *] {
      set clock_pin [get_pins [get_full_name $inst]/clk_core]
      set pins [get_pins -filter "direction == $kind" [get_full_name $inst]/${group}_*]
      if {$kind eq "output"} {
        set_assigned_delay -cell -scene slow -max -from $clock_pin -to $pins \
          [expr {$mean_insertion + ($period - $uncertainty - $budget) / $derate}]
      } else {
        set_assigned_check -setup -scene slow -from $clock_pin -to $pins \
          [expr {$period - $uncertainty - $mean_insertion - $budget}]
      }
      incr assigned [llength $pins]
    }
  }
  puts "partition pins timed at their budgets: $assigned"
}

# A stage after the clock tree sets ::clock_tree_built first, so the SDC propagates the clocks and counts the
# port budgets from the mean register arrival. Mission sessions that repair also time the partitions at their
# budgets.
proc load_stage {stage corners {sdc ""} {budgets 1} {spef_stem ""}} {
  global top_build platform dont_use_cells
  if {$sdc eq ""} {
    set sdc $::env(TOP_SDC)
  }
  read_corners $corners
  read_db $top_build/$stage.odb
  source $platform/setRC.tcl
  # Extracted parasitics come before the constraints, whose port budgets take the register nearest the mean
  # arrival that the parasitics give as their reference.
  if {$spef_stem ne ""} {
    read_corner_spefs $spef_stem
  }
  read_constraints $sdc
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  if {$budgets && $sdc eq $::env(TOP_SDC) && "slow" in $corners} {
    assign_partition_budgets
  }
}

# TIMING REPORTS
# Setup and hold endpoints of one stage at each corner, with the worst setup paths in full.
proc write_timing_reports {stage corners full_paths} {
  global top_build
  set reports $top_build/reports
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 > $reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count $full_paths -digits 3 -fields {fanout cap slew} \
      >> $reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# ROUTING LAYERS
# Signals and clocks up to TopMetal1, supplies on TopMetal2. Tracks are kept back on the crowded Metal2 and
# Metal3 for the detailed router. Below the weight table the band's whole west-east traffic shares 160 um of
# Metal3 and Metal5. With 40% of Metal3 held back there, release 3.0's netlist (304 nets across the table's
# column, 265 in release 2.0) made global route detour partition outputs by up to 7 mm and read -7.8 ns of setup,
# so 30% is held back.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}
