read_db $::env(SCAN_BAD_BASE)
set block [ord::get_db_block]

# SCAN ENABLE LOST ON ONE FLOP
# A flop in the middle of a chain keeps its scan input, so the chain traces whole, but it loads its functional
# input in shift mode.
set first ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set first $inst
    }
  }
  if {$first ne ""} break
}
if {$first eq ""} {
  error "no scan flop takes its scan input from another scan flop"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_bad_tie]
set tie_net [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L_LO] connect $tie_net
[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $tie_net
puts "scan enable of [$first getName] tied low"
write_db $::env(SCAN_BAD_ODB)
