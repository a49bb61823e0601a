source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps run to the die edge and are the partition's supply pins. The rails join them through
# via stacks. Metal5 straps outside the macros would run parallel to the rails and block those stacks
# (PDN-0179), so Metal5 carries supply over the macros only and stays free for signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SAMPLE MACRO GRID
# The macros' supplies are upright Metal4 pins, so Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sample_ram -macro -cells $sample_ram_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sample_ram -layer Metal5 -width $metal5_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sample_ram -layers {Metal4 Metal5}
add_pdn_connect -grid sample_ram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage pdn
