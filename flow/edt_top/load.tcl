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

proc load_stage {stage corners} {
  global top_build platform
  read_corners $corners
  read_db $top_build/$stage.odb
  source $platform/setRC.tcl
  read_constraints $::env(TOP_SDC)
}
