source [file dirname [info script]]/handoff_libs.tcl
set corner $::env(HANDOFF_CORNER)
set odb_file $::env(HANDOFF_TOP_ODB)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set out_file $::env(HANDOFF_SLEWS)
set name "CLOCK-PORT-SLEWS $corner"
set spef_file $signoff_dir/parasitics/[dict get $corner_names $corner].spef
set sdc_file $::env(HANDOFF_CONSTRAINTS)/edt_top.func.sdc

# CLOCK TRANSITION AT THE TOP'S CLOCK PORTS
# The top's view is written with its ports undriven, so that no driver delay enters its arcs, but its tables follow
# only the output load, so each clock arc holds at the transition that its clock port has then. This session
# reads, at one corner, the transition that the constraints' driving cell gives each clock port on sign-off's
# wires, rise and fall, for the view's session to set on the undriven ports.
foreach file [list $odb_file $spef_file $sdc_file] {
  require_file $name $file
}
read_handoff_libraries $name edt_top $corner
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
require_annotation $name
set ::clock_tree_built 1
source $sdc_file
set channel [open $out_file w]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
    set values {}
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [sta::scenes] max 0 4]
      if {![string is double -strict $value]} {
        check_fail $name "no $edge transition at [get_full_name $port]: $value"
      }
      lappend values $value
    }
    puts $channel "[get_full_name $port] $corner {*}$values"
  }
}
close $channel
puts "$name: written to $out_file"
