source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage eco {slow typ fast} "" 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $top_build/reports
file mkdir $reports

# DATABASE, DEF AND NETLIST
# Written before any extraction, which would drop the router's patches.
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 sg13g2_antennanp} \
  $top_build/final.v

# ROUTED TIMING
report_design_area
check_antennas -report_file $reports/final_antennas.rpt
extract_routed
write_spef $top_build/final.spef
read_spef $top_build/final.spef
report_slack routed {slow fast}

# CLOCK TRANSITION AT THE PARTITION PINS
# Read on the ECO's extraction of this database, scaled per corner as sign-off scales it.
read_corner_spefs $top_build/eco
check_partition_clock_transitions {slow typ fast} $reports/final_clock_transition.rpt

# PICTURE
save_image -width 900 $reports/final.png
