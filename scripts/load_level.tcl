# The flow and the sign-off command read the platform's copy of the cell Liberty, an older revision than the
# kit's, whose delays differ by tens of picoseconds (hold at typical read -0.034 ns against their +0.013 ns).
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sector_view_dir [expr {[info exists ::env(SECTOR_VIEWS)] ? $::env(SECTOR_VIEWS) : "build/edt_sector/views"}]
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

proc check_fail {name message} {
  puts "$name FAIL: $message"
  exit 1
}

proc require_file {name file} {
  if {![file exists $file]} {
    check_fail $name "missing $file"
  }
}

# LIBRARIES
# One corner a session. The partition is read at the top through its own timing view of that corner.
proc read_level_libraries {name level corner} {
  global cell_dir sram_dir sector_view_dir cell_corner sram_corner
  set files [list $cell_dir/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
  if {$level eq "sector"} {
    lappend files $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner $corner].lib
  } else {
    lappend files $sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist_[dict get $sram_corner $corner].lib
    lappend files $sector_view_dir/edt_sector_$corner.lib
  }
  foreach file $files {
    require_file $name $file
    read_liberty $file
  }
}

# PARASITICS
# A given SPEF comes first. A routed database is extracted with the platform's rules, and a placed one gets the
# placement estimate, which the report then names.
proc read_level_parasitics {name spef out_dir} {
  if {$spef ne ""} {
    require_file $name $spef
    read_spef $spef
    return "SPEF $spef"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed > 0} {
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    require_file $name $rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    file mkdir $out_dir
    write_spef $out_dir/extracted.spef
    read_spef $out_dir/extracted.spef
    return "extracted from $routed routed nets"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate, no net routed"
}

# FLAT BLOCK
# Both levels' sign-off netlists, linked at the top, with sign-off's SPEF of one corner for the top and for each
# partition. The partition netlist is read after the top's, so that its module stands in every partition instance,
# and sign-off names each SPEF after its corner's full Liberty name.
proc read_flat_block {name corner top_netlist top_out sector_out} {
  global cell_dir sram_dir cell_corner sram_corner
  set files [list $cell_dir/sg13g2_stdcell_[dict get $cell_corner $corner].lib \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner $corner].lib \
    $sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist_[dict get $sram_corner $corner].lib]
  set spef_name [dict get $cell_corner $corner].spef
  foreach file [list {*}$files $top_netlist $sector_out/layout/final.v $top_out/parasitics/$spef_name \
      $sector_out/parasitics/$spef_name] {
    require_file $name $file
  }
  foreach file $files {
    read_liberty $file
  }
  read_verilog $top_netlist
  read_verilog $sector_out/layout/final.v
  link_design edt_top
  set partitions {u_sector0 u_sector1 u_sector2 u_sector3}
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == edt_sector"] {get_full_name $cell}]]
  if {$found ne $partitions} {
    check_fail $name "the top netlist has partitions {$found} instead of {$partitions}"
  }
  read_spef $top_out/parasitics/$spef_name
  foreach partition $partitions {
    read_spef -path $partition $sector_out/parasitics/$spef_name
  }
  return $partitions
}
