source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
source $::env(PROJECT_DIR)/flow/common/view_derate.tcl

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
# transition that the port has in this session, an ideal ramp (set_input_transition adds no driver delay).
# Undriven, that was 0, and the slow view's outputs came 60 to 81 ps earlier than flat timing of edt_top_route_5.
# The views are written at the budget, the largest transition that the top may deliver at any partition clock
# pin as its own flow times it. The budget goes beside the view, and the top's final stage checks every pin
# against it. Each clock pin drives one root buffer at the pin, so the top's lumped pin load is that buffer's
# input and a short wire, and the top's own timing and flat timing then read the same transition there.
# Release 1.1's top with root buffers added delivered at most 0.033, 0.075 and 0.049 ns at slow, and views
# written at release 1.1's budgets of 0.065, 0.300 and 0.225 ns were up to 0.144 ns off flat timing, so the
# budgets lie 10 to 15 ps above what that top delivered. The 2.0 top (edt_top_route_12) delivered 0.063, 0.040
# and 0.027 ns at clk_fe, and views at clk_fe budgets of 0.090, 0.060 and 0.042 ns put feN_data 0.053 ns (setup)
# and 0.059 ns (hold) off flat timing at slow, so the clk_fe budgets lie 8 to 9 ps above those figures.
set clock_transition_budget {
  slow {clk_core 0.045 clk_fe 0.072 clk_cfg 0.060}
  typ {clk_core 0.032 clk_fe 0.048 clk_cfg 0.045}
  fast {clk_core 0.025 clk_fe 0.035 clk_cfg 0.035}
}
set transition_file [open $views_dir/${design_name}_transition_$corner.txt w]
dict for {clock budget} [dict get $clock_transition_budget $corner] {
  set_input_transition $budget [get_ports $clock]
  puts $transition_file [format "%s %s %.3f" $clock $corner $budget]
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
set view_file $views_dir/${design_name}_$corner.lib
write_timing_model -library_name edt_sector_$corner -cell_name $design_name $view_file

# DERATE OF THE CHECK ARCS
# write_timing_model leaves the on-chip variation derate out of every arc. The top's timer derates our
# clock-to-output arcs as cell delays but takes the checks at our inputs as written, so the derate of the data
# path and of the capture clock inside the partition goes into the setup, hold, recovery and removal arcs alone.
# Measuring it removes the derate, so this comes after the view is written.
lassign [write_check_derates $view_file [check_arc_derates $view_file]] arc_count untimed largest largest_arc
puts [format "views: %s check arcs derated: %d, untimed and left as written: %d, largest %+.4f ns (%s)" \
  $corner $arc_count $untimed $largest $largest_arc]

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
