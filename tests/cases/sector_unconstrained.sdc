# The clocks alone, without port delays, so the outputs and the registers behind the inputs are unconstrained.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_fe -period 25.0 [get_ports clk_fe]
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_case_analysis 0 [get_ports {scan_en test_mode}]
