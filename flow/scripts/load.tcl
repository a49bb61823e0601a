set project_dir $::env(PROJECT_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source $project_dir/flow/edt_sector/settings.tcl
source $project_dir/flow/common/eco.tcl
if {[info exists ::env(SECTOR_SETTINGS_OVERRIDE)] && $::env(SECTOR_SETTINGS_OVERRIDE) ne ""} {
  source $::env(SECTOR_SETTINGS_OVERRIDE)
}
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Slow for setup and fast for hold, with the macros' own views at each corner. A session that writes a
# timing view loads one corner alone.
set corner_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sample_ram_master}_slow_1p08V_125C.lib]
set corner_files(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sample_ram_master}_typ_1p20V_25C.lib]
set corner_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sample_ram_master}_fast_1p32V_m55C.lib]

proc read_corners {{corners {slow fast}}} {
  global corner_files
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $corner_files($corner) {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global platform_dir sram_dir sample_ram_master
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sample_ram_master.lef
}

# The clock gate and the lockup latch are placed on purpose only, and the other cells are the platform's list.
proc set_flow_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

# CONSTRAINTS
# A pattern that matches nothing only warns in OpenSTA, so the text of every SDC read is searched for the
# warning and the stage stops on it.
proc read_constraints {{sdc ""}} {
  global project_dir
  if {$sdc eq ""} {
    set sdc $project_dir/constraints/edt_sector.func.sdc
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $text]
  if {[llength $unmatched]} {
    error "constraints in $sdc name objects that do not exist:\n[join $unmatched \n]"
  }
}

# A stage after the clock tree sets ::clock_tree_built first, so the SDC propagates the clocks and counts the
# port budgets from the mean register arrival.
proc read_stage {name {corners {slow fast}}} {
  global build_dir platform_dir
  read_corners $corners
  read_db $build_dir/$name.odb
  source $platform_dir/setRC.tcl
  read_constraints
  set_flow_dont_use
}

# Signal and clock layers, with the tracks kept back on the crowded lower layers for the detailed router.
proc set_routing_resources {} {
  global signal_layer_min signal_layer_max layer_adjustment
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
