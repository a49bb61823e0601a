source [file dirname [info script]]/handoff_libs.tcl
set corner $::env(HANDOFF_CORNER)
set odb_file $::env(HANDOFF_TOP_ODB)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set out_dir $::env(HANDOFF_DIR)
set name "TOP-VIEWS $corner"
set spef_file $signoff_dir/parasitics/[dict get $corner_names $corner].spef
set sdc_file $::env(HANDOFF_CONSTRAINTS)/edt_top.func.sdc

# ONE CORNER A SESSION
# With several corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the top.
foreach file [list $odb_file $spef_file $sdc_file] {
  require_file $name $file
}
read_handoff_libraries $name edt_top $corner
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
require_annotation $name

# MISSION CONSTRAINTS, PORTS UNDRIVEN
# write_timing_model would add the driver's delay to every arc of the view, and the chip adds its own driver
# again when it times the view. The top's constraints drive every input, so set_driving_cell is skipped in
# this session.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# TIMING VIEW
file mkdir $out_dir
set view_file $out_dir/edt_top_$corner.lib
write_timing_model -library_name edt_top_$corner -cell_name edt_top $view_file

# DERATE OF THE CHECK ARCS
# write_timing_model leaves the on-chip variation derate out, and the chip's timer derates only the view's
# clock-to-output arcs, so the derate of the top's own paths and clock tree behind each input is written into
# the setup, hold, recovery and removal arcs. The partition's check arcs already carry their own derate.
source [file dirname [info script]]/../flow/common/view_derate.tcl
lassign [write_check_derates $view_file [check_arc_derates $view_file]] arc_count untimed largest largest_arc
puts [format "%s: check arcs derated: %d, untimed and left as written: %d, largest %+.4f ns (%s)" \
  $name $arc_count $untimed $largest $largest_arc]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/edt_top.lef
}
puts "$name: written from $odb_file with $spef_file"
