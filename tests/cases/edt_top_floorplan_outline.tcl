read_db $::env(FLOORPLAN_BAD_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RELEASE 1.1 OUTLINE
# The die takes release 1.1's 4,129.44 x 1,621.62 um (2.55:1), the outline that the 3:1 rule replaced.
set die [odb::Rect]
$die init 0 0 [expr {round(4129.44 * $dbu)}] [expr {round(1621.62 * $dbu)}]
$block setDieArea $die
puts "die [[$block getDieArea] dx] x [[$block getDieArea] dy] nm"
write_db $::env(FLOORPLAN_BAD_ODB)
