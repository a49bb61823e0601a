source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
foreach sector {0 1 2 3} {
  create_clock -name clk_fe$sector -period 25.0 [get_ports clk_fe$sector]
}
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# CLK_CORE: TAGGER AND TRIGGER
# The tagger and the trigger processor clock their interface registers at our mean arrival, so both budgets
# count from the register nearest that arrival.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {tag_valid tag_desc[*] trig_ready}]
set_input_delay {*}$core_clock -max 5.4 $core_inputs
set_input_delay {*}$core_clock -min 0.4 $core_inputs
set core_outputs [get_ports {tag_ready trig_valid trig_record[*]}]
set_output_delay {*}$core_clock -max 5.4 $core_outputs
set_output_delay {*}$core_clock -min 0.4 $core_outputs

# CLK_FE0 TO CLK_FE3: SAMPLES
# The capture registers of these ports are inside the partitions, so the arrival is the one that the
# partition's timing view carries.
foreach sector {0 1 2 3} {
  set fe_clock [at_mean_arrival clk_fe$sector]
  set sample_inputs [get_ports "fe${sector}_valid fe${sector}_data[*]"]
  set_input_delay {*}$fe_clock -max 11.0 $sample_inputs
  set_input_delay {*}$fe_clock -min 1.0 $sample_inputs
}

# CLK_CFG: RING
set cfg_clock [at_mean_arrival clk_cfg]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$cfg_clock -max 40.0 $ring_inputs
set_input_delay {*}$cfg_clock -min 0.0 $ring_inputs
set_output_delay {*}$cfg_clock -max 40.0 [get_ports ring_out]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports ring_out]

# SCAN PORTS
# No receiver reads the chains in mission mode, but every scan port keeps 40% of the period of the clock of the
# chain flop behind it, the rule of the shift budget, so that each endpoint stays timed without an exception.
# Partition chain c starts on clk_fe, clk_core, clk_core and clk_cfg and ends on clk_core, clk_core, clk_cfg and
# clk_cfg for c = 0 to 3. The top's own chains start on clk_core, and chain 1 ends on the falling-edge clk_cfg
# flop of the ring segment.
set scan_clocks [list $core_clock $core_clock [at_mean_arrival clk_fe0] $core_clock $core_clock $cfg_clock]
set scan_budgets {3.3 3.3 10.0 3.3 3.3 40.0}
foreach bit {0 1 2 3 4 5} clock $scan_clocks budget $scan_budgets {
  set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$bit\]"]
}
# The top's chain 1 ends on the falling-edge flop of the ring segment and partition chains 0 to 2 on lockup
# latches that open on the falling edge, so those outputs are timed from that edge. Partition chain 3 ends on
# a latch that opens on the rising edge of clk_cfg.
set scan_clocks [list $core_clock $cfg_clock $core_clock $core_clock $cfg_clock $cfg_clock]
set scan_budgets {3.3 40.0 3.3 3.3 40.0 40.0}
set scan_edges {{} -clock_fall -clock_fall -clock_fall -clock_fall {}}
foreach bit {0 1 2 3 4 5} clock $scan_clocks budget $scan_budgets edge $scan_edges {
  set_output_delay {*}$clock {*}$edge -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$clock {*}$edge -min 0.0 [get_ports "scan_out\[$bit\]"]
}

# RESETS
# Every reset is asserted asynchronously and released through a synchronizer in each domain that uses it. Each
# port is launched from its own clock only so that the clear pins of the partitions count as timed, and the
# bound of one clk_core period below replaces that clock's check, with no hold check. The launch is the ideal
# edge, not the mean register arrival, because the bound ignores clock latency at both ends.
set reset_inputs [get_ports {rst_core_n rst_fe0_n rst_fe1_n rst_fe2_n rst_fe3_n rst_cfg_n}]
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
foreach sector {0 1 2 3} {
  set_input_delay -clock clk_fe$sector 0.0 [get_ports rst_fe${sector}_n]
}
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_max_delay 8.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# The update toggle reaches clk_core only through a two-stage synchronizer, and the held ring registers are
# copied only after the synchronized toggle is seen, when they have long been stable. The scan hop of chain 2
# from one partition into the next also crosses here, and mission mode moves no data along it. The crossing is
# bounded to one clk_core period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The scan hop from one partition to the next crosses from clk_core into the next sector's clk_fe on chain 0.
# Mission mode moves no data along a chain and shift times the hop, so it keeps a bound of one clk_core period
# and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_fe1 clk_fe2 clk_fe3}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_fe1 clk_fe2 clk_fe3}]
