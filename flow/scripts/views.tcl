source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# ONE CORNER A SESSION
# With several corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

# The clock ports stay undriven in this session, because write_timing_model would add the driver's delay to
# every arc of the view.
set ::sector_views 1
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_stage $source [list $corner]

# PARASITICS
# A routed database is extracted, and an earlier one is estimated from placement.
if {$source in {route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name edt_sector_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
puts "views: $corner from the $source database"
