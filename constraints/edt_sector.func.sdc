source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_fe -period 25.0 [get_ports clk_fe]
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Mission mode holds both test controls low: the scan muxes select the functional data, the clock gates follow
# their enables and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# A session that writes timing views leaves the clock ports undriven, because write_timing_model would add the
# driver's delay to every arc of the view.
if {![info exists ::sector_views] || !$::sector_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_fe clk_cfg}]
}
set_load 0.010 [all_outputs]

# CLK_CORE: READ COMMAND, WINDOW SUMS, WRITE TIME AND SCAN PORTS
set core_clock [at_mean_arrival clk_core]
set read_inputs [get_ports {rd_valid rd_addr[*] rd_a_valid rd_a_tap[*] rd_b_valid rd_b_tap[*] rd_load}]
set_input_delay {*}$core_clock -max 3.0 $read_inputs
set_input_delay {*}$core_clock -min 0.3 $read_inputs

set sum_outputs [get_ports {sum_a_valid sum_a_excl[*] sum_a_shared[*] sum_b_valid sum_b_excl[*] sum_b_shared[*]}]
set_output_delay {*}$core_clock -max 4.5 $sum_outputs
set_output_delay {*}$core_clock -min 0.3 $sum_outputs

set write_outputs [get_ports {wr_time[*] wr_live wr_restart}]
set_output_delay {*}$core_clock -max 4.0 $write_outputs
set_output_delay {*}$core_clock -min 0.3 $write_outputs

# The chain ports run on the clk_core wires of the top, so they take the budgets of the read command (in) and
# of the write time (out).
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 3.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.3 $scan_inputs
set_output_delay {*}$core_clock -max 4.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.3 $scan_outputs
# The scan_en case analysis holds every scan mux on its functional input, so nothing on scan_out is read in
# mission mode and only its hold check is kept. The Liberty checks at SCD carry no condition on SCE, so the
# timer would otherwise time each chain's end lockup latch at half a period against this budget.
set_false_path -setup -to $scan_outputs

# CLK_FE: SAMPLES
set fe_clock [at_mean_arrival clk_fe]
set sample_inputs [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$fe_clock -max 11.0 $sample_inputs
set_input_delay {*}$fe_clock -min 1.0 $sample_inputs

# CLK_CFG: RING
# The upstream segment launches ring_in on the falling edge of clk_cfg, so its delay counts from that edge.
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -clock_fall -max 40.0 [get_ports ring_in]
set_input_delay {*}$cfg_clock -clock_fall -min 0.0 [get_ports ring_in]
set ring_controls [get_ports {ring_shift ring_update}]
set_input_delay {*}$cfg_clock -max 40.0 $ring_controls
set_input_delay {*}$cfg_clock -min 0.0 $ring_controls
set_output_delay {*}$cfg_clock -max 40.0 [get_ports ring_out]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports ring_out]

# RESETS
# Every reset is asserted asynchronously and released through a synchronizer in its own domain, so the port gets
# a bound of one clk_core period to the clear pins instead of an input delay, and no hold check.
set reset_inputs [get_ports {rst_core_n rst_fe_n rst_cfg_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# The Gray-coded write time and the start toggle reach clk_core only through two-stage synchronizers, so the
# crossing is bounded to one clk_core period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# The held ring registers are loaded into the core copies only by a read that follows the synchronized update
# toggle at the top, when they have long been stable, so the crossing is bounded to one clk_core period and has
# no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Scan chains pass from clk_core flops to clk_cfg flops through a lockup latch, and the chain ports, timed on
# clk_core, enter clk_fe and clk_cfg flops. scan_en holds these paths unused in mission mode. Each is bounded
# to one clk_core period and has no hold check, like every crossing.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
