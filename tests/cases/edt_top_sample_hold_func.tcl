# The sample check under the partition's mission constraints, where scan_en is 0 and every capture flop loads D.
set ::env(SAMPLE_HOLD_SDC) $::env(PROJECT_DIR)/constraints/edt_sector.func.sdc
source $::env(PROJECT_DIR)/flow/edt_top/sample_hold.tcl
