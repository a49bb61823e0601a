source scripts/load_level.tcl
set level $::env(FLAT_BAD_LEVEL)
read_level_libraries FLAT-TIMING $level slow
read_db $::env(FLAT_BAD_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# A placed database has no clock tree, so its netlist and estimated parasitics, laid out as the sign-off output
# folder, give timing that cannot close.
set out $::env(FLAT_BAD_OUT)
file mkdir $out/layout $out/parasitics
estimate_parasitics -placement -spef_file $out/parasitics/slow_1p08V_125C.spef
write_verilog $out/layout/final.v
