# Lowers the hold arcs of tag_desc[0] in a copy of the top's Liberty view by 0.1 ns, with the Liberty rewrite
# that writes the derate, so the view promises 0.1 ns more hold slack at that port than flat timing gives.
source [file join [file dirname [info script]] .. .. flow common view_derate.tcl]

lassign $argv lib_file
set additions [dict create]
foreach edge {rise fall} {
  dict set additions [list {tag_desc[0]} clk_core hold_rising $edge] -0.100
}
lassign [write_check_derates $lib_file $additions] changed
if {$changed != 1} {
  puts "view-check-bad: expected one arc of tag_desc\[0\] in $lib_file, changed $changed"
  exit 1
}
puts "view-check-bad: tag_desc\[0\] hold lowered by 0.100 ns in $lib_file"
