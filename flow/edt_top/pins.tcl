source $::env(FLOW_DIR)/load.tcl
load_stage floorplan {slow}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# SOUTH: SAMPLE PORTS
# Every feN, clk_feN and rst_feN_n port sits straight under the partition pin that it feeds, so its wire
# crosses only the south strip.
set placed 0
foreach name $port_names {
  if {![regexp {^(fe\d_|clk_fe\d$|rst_fe\d_n$)} $name]} continue
  set target ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "edt_sector"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$name reaches no partition pin"
  }
  set box [$target getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
  incr placed
}
puts "sample ports placed under their partition pins: $placed"

# NORTH: CORE CLOCK, TAGGER, TRIGGER AND TEST
# The core clock enters at the centre, over the weight table, with the tagger to the west of it and the trigger
# to the east. The test ports lie west of the tagger.
set centre [expr {$die_width / 2}]
proc north {low high} {
  return "top:[expr {round($low)}]-[expr {round($high)}]"
}
set_io_pin_constraint -region [north [expr {$centre - 40}] [expr {$centre + 40}]] -pin_names {clk_core rst_core_n}
set_io_pin_constraint -region [north [expr {$centre - 640}] [expr {$centre - 60}]] \
  -pin_names [lsearch -all -inline -regexp $port_names {^tag_}]
set_io_pin_constraint -region [north [expr {$centre + 60}] [expr {$centre + 640}]] \
  -pin_names [lsearch -all -inline -regexp $port_names {^trig_}]
set_io_pin_constraint -region [north [expr {$centre - 940}] [expr {$centre - 680}]] \
  -pin_names [lsearch -all -inline -regexp $port_names {^(scan_|test_mode)}]

# WEST AND EAST: RING
# The ring enters on the west edge and leaves on the east edge, at the height of the partitions' ring pins
# near their north corners.
set sector_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "edt_sector"} {
    set sector_top [expr {max($sector_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set ring_low [expr {round($sector_top - 200)}]
set ring_high [expr {round($die_height - 20)}]
set_io_pin_constraint -region left:$ring_low-$ring_high -pin_names {clk_cfg rst_cfg_n ring_in ring_shift ring_update}
set_io_pin_constraint -region right:$ring_low-$ring_high -pin_names {ring_out}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

# Every port must end on the edge of its interface.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  if {[regexp {^(fe\d_|clk_fe\d$|rst_fe\d_n$)} $name]} {
    set wanted south
  } elseif {[regexp {^(ring_in|ring_shift|ring_update|clk_cfg|rst_cfg_n)$} $name]} {
    set wanted west
  } elseif {$name eq "ring_out"} {
    set wanted east
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    error "$name is on the $side edge, not the $wanted edge"
  }
}

write_db $top_build/pins.odb
