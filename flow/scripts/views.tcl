source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# ONE CORNER A SESSION
# With several corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

set ::sector_views 1
read_stage $source [list $corner]
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name edt_sector_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
