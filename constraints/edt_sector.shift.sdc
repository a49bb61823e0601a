source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives every clock pin from one 25 MHz source, so the three clocks share one waveform and every
# path between them is timed as synchronous.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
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
# Shift holds scan_en high, so every scan flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so the tester drives the flops' clear pins past the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# A session that writes timing views leaves the clock ports undriven, because write_timing_model would add the
# driver's delay to every arc of the view.
if {![info exists ::sector_views] || !$::sector_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_fe clk_cfg}]
}
set_load 0.010 [all_outputs]

# SCAN CHAINS
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# CLK_CORE PORTS
set core_inputs [get_ports {rd_valid rd_addr[*] rd_a_valid rd_a_tap[*] rd_b_valid rd_b_tap[*] rd_load}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {sum_a_valid sum_a_excl[*] sum_a_shared[*] sum_b_valid sum_b_excl[*] sum_b_shared[*] \
  wr_time[*] wr_live wr_restart}]
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# CLK_FE PORTS
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 16.0 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$fe_clock -min 0.0 [get_ports {fe_valid fe_data[*]}]

# CLK_CFG PORTS
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -clock_fall -max 16.0 [get_ports ring_in]
set_input_delay {*}$cfg_clock -clock_fall -min 0.0 [get_ports ring_in]
set_input_delay {*}$cfg_clock -max 16.0 [get_ports {ring_shift ring_update}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {ring_shift ring_update}]
set_output_delay {*}$cfg_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports ring_out]

# RESETS
# The resets stay asynchronous in shift, where they reach the clear pins directly, so each port keeps the
# mission-mode bound of one clk_core period and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_fe_n rst_cfg_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
