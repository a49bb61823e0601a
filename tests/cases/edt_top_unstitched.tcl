source $::env(FLOW_DIR)/load.tcl

# The placed database, before its chains are stitched, under the shift constraints that the stitch stage checks.
load_stage place {slow} $::env(TOP_SHIFT_SDC)
set ::scan_pins {^$}
check_endpoints
