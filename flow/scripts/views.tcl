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
# transition that the port has in this session, an ideal ramp (set_input_transition adds no driver delay).
# Undriven, that was 0, and the slow view's outputs came 60 to 81 ps earlier than flat timing of edt_top_route_5.
# Two figures per clock and corner, in ns:
# - the budget, the largest transition that the top may deliver at any partition clock pin as its own flow times
#   it, with the pin's load lumped; it goes beside the view, and the top's final stage checks every pin against
#   it. It lies 5 to 13 ps above the largest that edt_top_route_6 delivered (0.060, 0.289 and 0.212 ns at slow).
# - the ramp that the view is written at. A ramp equal to the budget put the views 50 ps (clk_fe) and 140 ps
#   (clk_cfg) late against flat timing at slow in edt_top_route_6, because flat timing drives the partition's
#   own wire from the top's driver rather than from a lumped load. The ramps are fitted to the hand-off's view
#   check: a straight line through the difference between hierarchical and flat timing of each port group at 0
#   (a rebuild of release 1.0) and at the budget (edt_top_route_6), taken where it crosses zero; clk_cfg's
#   ring ports cross between 0 and 0.14 ns at slow, and its ramp lies between them. clk_core, driven by an
#   sg13g2_buf_16 beside each pin, fits at its delivered transition. With these ramps, views of edt_top_route_6
#   put every port group within 0.050 ns of flat timing but scan_in[*] at slow and typical (0.111 ns).
set clock_transition_budget {
  slow {clk_core 0.065 clk_fe 0.300 clk_cfg 0.225}
  typ {clk_core 0.043 clk_fe 0.180 clk_cfg 0.167}
  fast {clk_core 0.030 clk_fe 0.110 clk_cfg 0.130}
}
set clock_view_ramp {
  slow {clk_core 0.060 clk_fe 0.180 clk_cfg 0.060}
  typ {clk_core 0.038 clk_fe 0.060 clk_cfg 0.020}
  fast {clk_core 0.025 clk_fe 0.010 clk_cfg 0.000}
}
set transition_file [open $views_dir/${design_name}_transition_$corner.txt w]
dict for {clock ramp} [dict get $clock_view_ramp $corner] {
  set_input_transition $ramp [get_ports $clock]
  puts $transition_file [format "%s %s %.3f" $clock $corner [dict get $clock_transition_budget $corner $clock]]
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
