source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl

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

# CLOCK TRANSITION AT THE PARTITION PINS
# The view's tables follow only the output load, so every clock arc keeps the delay of our tree at the clock
# transition that the port has in this session. Undriven, that was 0, and the slow view's outputs came 60 to
# 81 ps earlier than flat timing of edt_top_route_5; on the partition of release 1.0 the slow clock-to-output of
# sum_a_valid reads 134 ps later at 0.3 ns than at 0. The ports therefore take the transition that the top
# delivers at each partition clock pin, which is the specification's clock budget (ns); set_input_transition
# adds no driver delay. clk_core and clk_cfg come from the top's pin drivers (sg13g2_buf_16 beside each pin),
# clk_fe from the chip's driver through the top's port, as the top's constraints model it. The budget goes
# beside the view, and the top's final stage checks every partition pin against it.
# The values lie 5 to 13 ps above the largest transition of any partition pin in the routed top of
# edt_top_route_6, the first with these drivers (0.060, 0.289, 0.212 ns at slow), so the views are at most about
# 6 ps late.
set clock_transition_budget {
  slow {clk_core 0.065 clk_fe 0.300 clk_cfg 0.225}
  typ {clk_core 0.043 clk_fe 0.180 clk_cfg 0.167}
  fast {clk_core 0.030 clk_fe 0.110 clk_cfg 0.130}
}
set transition_file [open $views_dir/${design_name}_transition_$corner.txt w]
dict for {clock transition} [dict get $clock_transition_budget $corner] {
  set_input_transition $transition [get_ports $clock]
  puts $transition_file [format "%s %s %.3f" $clock $corner $transition]
}
close $transition_file

# PARASITICS
# A routed database is extracted, and an earlier one is estimated from placement.
# extract_parasitics fills only the database and leaves every driver unannotated in the timer, which put the
# clock-to-output arcs up to 1.2 ns short at slow, so the extraction is written out and read back. The
# capacitance is scaled as sign-off scales the nominal rules at each corner.
if {$source in {route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $build_dir/views_$corner.spef
  read_spef $build_dir/views_$corner.spef

  # Only drivers without a load (dummy clock loads, unread macro outputs) may stay unannotated.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      error "views: $name drives a load but has no parasitics"
    }
  }
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name edt_sector_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib

# REGISTER INSERTION
# The top aligns the mean arrival of our registers with its own, so each clock's register latencies from our
# pin, without derate, go beside the view: clock, corner, minimum, mean and maximum in ns. Macro clock pins are
# not registers and are left out.
unset_timing_derate
set insertion [open $views_dir/${design_name}_clock_$corner.txt w]
foreach clock {clk_core clk_fe clk_cfg} {
  puts $insertion [format "%s %s %.4f %.4f %.4f" $clock $corner {*}[register_latencies $clock $corner]]
}
close $insertion

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
puts "views: $corner from the $source database"
