source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives every clock pin from one 25 MHz source, so the six clocks share one waveform and every
# path between them is timed as synchronous.
foreach clock {clk_core clk_fe0 clk_fe1 clk_fe2 clk_fe3 clk_cfg} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN CHAINS
# Every scan port gets 40% of the shift period, like the ring.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
# The top's chain 1 ends on the falling-edge flop of the ring segment, and partition chains 0 to 2 end on
# lockup latches that open on the falling edge, so scan_out[1] to scan_out[4] change after that edge and the
# tester strobes them on it. The top's chain 0 ends on a rising-edge flop and partition chain 3 on a latch that
# opens on the rising edge, so scan_out[0] and scan_out[5] are strobed on the rising edge.
set_output_delay {*}$core_clock -max 16.0 [get_ports {scan_out[0] scan_out[5]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[5]}]
set falling_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -clock_fall -max 16.0 $falling_outputs
set_output_delay {*}$core_clock -clock_fall -min 0.0 $falling_outputs

# CLK_CORE: TAGGER AND TRIGGER
set core_inputs [get_ports {tag_valid tag_desc[*] trig_ready}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {tag_ready trig_valid trig_record[*]}]
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# CLK_FE0 TO CLK_FE3: SAMPLES
# The pad capture registers that drive the sample ports abut in shift as in mission mode, so the ports keep
# their 1 ns minimum. At 0 ns the scan flops' D hold arcs, which the Liberty keeps whatever SCE is, padded
# every sample net with hold cells.
foreach sector {0 1 2 3} {
  set fe_clock [at_mean_arrival clk_fe$sector]
  set sample_inputs [get_ports "fe${sector}_valid fe${sector}_data[*]"]
  set_input_delay {*}$fe_clock -max 16.0 $sample_inputs
  set_input_delay {*}$fe_clock -min 1.0 $sample_inputs
}

# CLK_CFG: RING
set cfg_clock [at_mean_arrival clk_cfg]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$cfg_clock -max 16.0 $ring_inputs
set_input_delay {*}$cfg_clock -min 0.0 $ring_inputs
set_output_delay {*}$cfg_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports ring_out]

# RESETS
# The tester drives the resets in step with the shift clock, and test_mode takes them straight to the clear
# pins, so each port is timed like the other tester inputs, with recovery and removal at the shift clock. The
# mission-mode bound of one clk_core period does not apply while every clock runs at 40 ns.
# The sample resets also clear clk_core flops (the mark synchronizer, and the start synchronizer in each
# partition), and clk_core reaches its registers later than clk_feN, so they are timed from clk_core to keep
# removal at both.
set reset_inputs [get_ports {rst_core_n rst_fe0_n rst_fe1_n rst_fe2_n rst_fe3_n}]
set_input_delay {*}$core_clock -max 16.0 $reset_inputs
set_input_delay {*}$core_clock -min 0.0 $reset_inputs
set_input_delay {*}$cfg_clock -max 16.0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports rst_cfg_n]
