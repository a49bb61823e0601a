set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(SECTOR_VIEWS)
set weight_ram RM_IHPSG13_1P_256x16_c2_bm_bist
set top_build $::env(TOP_BUILD)

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/checks.tcl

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

# A stage after the clock tree sets ::clock_tree_built first, so the SDC propagates the clocks and counts the
# port budgets from the mean register arrival.
proc load_stage {stage corners {sdc ""}} {
  global top_build platform dont_use_cells
  if {$sdc eq ""} {
    set sdc $::env(TOP_SDC)
  }
  read_corners $corners
  read_db $top_build/$stage.odb
  source $platform/setRC.tcl
  read_constraints $sdc
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

# ROUTING LAYERS
# Signals and clocks up to TopMetal1, supplies on TopMetal2. Tracks are kept back on the crowded Metal2 and
# Metal3 for the detailed router.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}
