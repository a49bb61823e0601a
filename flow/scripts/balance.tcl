source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set ::clock_tree_built 1

# CLOCK BALANCE ON THE EXTRACTED DATABASE
# The trees are balanced on the routed database's extraction, ahead of the hold ECO. A second round starts from
# the first one's extraction, because the nets that feed the new cells are routed again and can come out
# shorter or longer than before.
set balance_from [expr {[info exists ::env(BALANCE_FROM)] ? $::env(BALANCE_FROM) : "route"}]
read_corners
read_db $build_dir/$balance_from.odb
source $platform_dir/setRC.tcl
read_constraints
set_flow_dont_use
read_spef $build_dir/${balance_from}_typ.spef
set report_dir $build_dir/reports
file mkdir $report_dir
report_slack "before clock balance" {slow fast}

set_routing_resources
remove_fillers
set masters [record_masters]
global_route -start_incremental
set added [balance_clock_trees]
puts "clock balance cells: [llength $added]"
place_and_route_change $masters $report_dir/balance $antenna_cell

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/balance.odb
