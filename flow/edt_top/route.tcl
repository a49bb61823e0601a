source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage groute {slow fast}

set block [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -output_maze $top_build/route_maze.log -verbose 1 \
  -drc_report_iter_step 10

# Long top wires can break the antenna rules again once drawn. Each round of repair costs another detailed route.
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $top_build/route_maze.log -verbose 1
  incr rounds
}

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $top_build/route.odb
