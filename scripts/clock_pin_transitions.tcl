# Run as: sta -no_init -no_splash -exit scripts/clock_pin_transitions.tcl with VIEW_SIDE (hier or flat),
# HANDOFF_CORNER, HANDOFF_DIR (the top's hand-off folder), HANDOFF_SECTOR_VIEWS (the partition's) and
# TRANSITION_OUT. Writes the transition at each partition clock pin, seen from the top's own timing or flat.
source [file dirname [info script]]/handoff_libs.tcl
set side $::env(VIEW_SIDE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sector_dir $::env(HANDOFF_SECTOR_VIEWS)
set out_file $::env(TRANSITION_OUT)
set name "CLOCK-PIN $side $corner"
set partitions {u_sector0 u_sector1 u_sector2 u_sector3}

# DESIGN
# The hierarchical side is the top's own timing, with the partition's clock pin load lumped from its view. The
# flat side reads the partition's routed netlist and SPEF in each instance.
if {$side eq "hier"} {
  read_handoff_libraries $name edt_top $corner
  read_verilog $handoff_dir/edt_top.v
  link_design edt_top
  read_spef $handoff_dir/edt_top_$corner.spef
} else {
  read_handoff_libraries $name edt_sector $corner
  read_verilog $handoff_dir/edt_top.v
  read_verilog $sector_dir/edt_sector.v
  link_design edt_top
  read_spef $handoff_dir/edt_top_$corner.spef
  foreach partition $partitions {
    read_spef -path $partition $sector_dir/edt_sector_$corner.spef
  }
}
read_sdc $handoff_dir/edt_top.func.$corner.sdc
unset_timing_derate

# TRANSITION AT EACH PARTITION CLOCK PIN
# A hierarchical pin has no slew of its own in the flat design, so the worst load pin on the port net inside
# the partition is read there, which is the root buffer's input where the partition has one.
proc worst_slew {pins} {
  global name
  set slew ""
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        check_fail $name "no $property at [get_full_name $pin]"
      }
      set slew [expr {$slew eq "" ? $value : max($slew, $value)}]
    }
  }
  if {$slew eq ""} {
    check_fail $name "no load pin to read"
  }
  return $slew
}

set channel [open $out_file w]
foreach partition $partitions {
  foreach clock {clk_core clk_fe clk_cfg} {
    set pin [get_pins $partition/$clock]
    if {$side eq "hier"} {
      set pins $pin
      set cap [format %.4f [get_property [get_lib_pins edt_sector/$clock] capacitance]]
    } else {
      set pins [get_pins -quiet -of_objects [get_nets $partition/$clock] -filter "direction == input"]
      set pins [get_pins [lsearch -all -inline -glob [lmap one $pins {get_full_name $one}] $partition/*/*]]
      set cap -
    }
    set line [format "%s %s %s/%s %.3f %s %s" $side $corner $partition $clock [worst_slew $pins] $cap \
      [join [lmap one $pins {get_full_name $one}] ,]]
    puts $channel $line
    puts $line
  }
}
close $channel
