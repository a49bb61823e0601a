# Sign-off reads the platform's cell Liberty, both SRAM views at both levels and, at the top, the partition's
# timing view of the corner. The SRAM fast view is characterized at -55 C.
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sector_view_dir $::env(HANDOFF_SECTOR_VIEWS)
set corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

proc check_fail {name message} {
  puts "$name FAIL: $message"
  exit 1
}

proc require_file {name file} {
  if {![file exists $file]} {
    check_fail $name "missing $file"
  }
}

proc read_handoff_libraries {name level corner} {
  global cell_dir sram_dir sector_view_dir corner_names sram_corners
  set files [list $cell_dir/sg13g2_stdcell_[dict get $corner_names $corner].lib]
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend files $sram_dir/${sram}_[dict get $sram_corners $corner].lib
  }
  if {$level eq "edt_top"} {
    lappend files $sector_view_dir/edt_sector_$corner.lib
  }
  foreach file $files {
    require_file $name $file
    read_liberty $file
  }
}

# Sign-off annotates every loaded net. A driver without a net or without loads (a dummy clock load, an unread
# macro output) has no parasitics to annotate.
proc require_annotation {name} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated {}
  foreach line [lrange [split $text \n] 1 end] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net in {"" NULL}} continue
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] > 1} {
      lappend unannotated $pin_name
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $text] || [llength $unannotated]} {
    check_fail $name "the SPEF leaves [llength $unannotated] loaded nets unannotated, first [lindex $unannotated 0]"
  }
}
