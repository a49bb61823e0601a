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
# The tester drives the resets in step with the shift clock, and test_mode takes them straight to the clear
# pins, so each port is timed like the other tester inputs, with recovery and removal at the shift clock. The
# mission-mode bound of one clk_core period does not apply while every clock runs at 40 ns.
# rst_fe_n also clears the clk_core flops of the start synchronizer, and clk_core reaches its registers later
# than clk_fe, so rst_fe_n is timed from clk_core to keep removal at both.
set_input_delay {*}$core_clock -max 16.0 [get_ports {rst_core_n rst_fe_n}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rst_core_n rst_fe_n}]
set_input_delay {*}$cfg_clock -max 16.0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports rst_cfg_n]

# WRITE-TIME SYNCHRONIZERS
# scan_en holds SCE at 1 on the first stage of every write-time synchronizer, so in shift these flops load
# SCD and the value at D is never captured. The Liberty keeps the D hold check whatever SCE is, and at the top
# clk_core reaches these flops about 1 ns after clk_fe, so that check is cut. scripts/scan_enable_proof.tcl
# shows SCE at a constant 1 on every pin named here.
set_false_path -hold -to [get_pins {u_write_time.u_sync_*.stage1_q*/D}]
