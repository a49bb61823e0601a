source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# SAMPLE INPUTS IN SHIFT
# The top's shift constraints drop hold from the sample ports. That holds only while every timed load of a
# partition sample pin is the D pin of a scan flop whose SCE is at 1 under the partition's shift constraints.
set sdc $project_dir/constraints/edt_sector.shift.sdc
if {[info exists ::env(SAMPLE_HOLD_SDC)]} {
  set sdc $::env(SAMPLE_HOLD_SDC)
}
set ::clock_tree_built 1
read_corners slow
read_db $build_dir/$::env(PARTITION_STAGE).odb
source $platform_dir/setRC.tcl
read_constraints $sdc
sta::worst_slack_cmd max

set faults {}
set flops 0
foreach pin [get_fanout -from [get_ports {fe_valid fe_data[*]}] -endpoints_only -flat] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {$master eq "sg13g2_antennanp"} continue
  set name [get_full_name $pin]
  if {![string match sg13g2_sdf* $master] || [get_property $pin lib_pin_name] ne "D"} {
    lappend faults "$name ($master) is no scan flop D pin"
    continue
  }
  set enable [get_pins -of_objects $inst -filter "lib_pin_name == SCE"]
  if {[sta::pin_sim_logic_value $enable] ne "1"} {
    lappend faults "$name: SCE is [sta::pin_sim_logic_value $enable], not 1"
    continue
  }
  incr flops
}

if {$flops == 0 || [llength $faults]} {
  error "sample hold: [llength $faults] loads still capture in shift, first: [join [lrange $faults 0 4] {, }]"
}
puts "sample hold: $flops sample loads are scan flops that load their scan input in shift"
