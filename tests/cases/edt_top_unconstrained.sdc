create_clock -name clk_core -period 8.333 [get_ports clk_core]
foreach sector {0 1 2 3} {
  create_clock -name clk_fe$sector -period 25.0 [get_ports clk_fe$sector]
}
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
