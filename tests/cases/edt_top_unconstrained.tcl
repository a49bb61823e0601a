source $::env(FLOW_DIR)/load.tcl
read_corners {slow}
read_lefs
read_verilog $::env(TOP_NETLIST)
link_design edt_top
read_constraints tests/cases/edt_top_unconstrained.sdc
check_endpoints
