read_db $::env(FLOORPLAN_BAD_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION MOVED EAST
# u_sector2 moves 8 um east, which widens its west channel to 37.6 um.
set sector [$block findInst u_sector2]
set origin [$sector getOrigin]
$sector setPlacementStatus PLACED
$sector setLocation [expr {[lindex $origin 0] + 8 * $dbu}] [lindex $origin 1]
$sector setPlacementStatus FIRM
puts "u_sector2 at [$sector getOrigin]"

# RING OUTPUT ON THE NORTH EDGE
set die [$block getDieArea]
place_pin -pin_name ring_out -layer Metal2 -location [list [expr {[$die xMax] / $dbu - 200}] [expr {[$die yMax] / $dbu}]] \
  -pin_size {0.2 1.0} -force_to_die_boundary
write_db $::env(FLOORPLAN_BAD_ODB)
