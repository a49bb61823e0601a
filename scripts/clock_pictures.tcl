source [file dirname [info script]]/load_level.tcl
set level $::env(PICTURE_LEVEL)
set odb_file $::env(PICTURE_ODB)
set sdc_file $::env(PICTURE_SDC)
set spef_file $::env(PICTURE_SPEF)
set out_dir $::env(PICTURE_OUT)
set clocks $::env(PICTURE_CLOCKS)
file mkdir $out_dir

# DESIGN AT THE SLOW CORNER
foreach file [list $odb_file $sdc_file] {
  require_file CLOCK-PICTURES $file
}
read_level_libraries CLOCK-PICTURES $level slow
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_level_parasitics CLOCK-PICTURES $spef_file $out_dir/$level

# PICTURES
# The tree viewer draws each sink at its arrival and needs the GUI session, and the layout of the clock nets
# alone needs the batch one.
if {$::env(PICTURE_KIND) eq "tree"} {
  foreach clock $clocks {
    set file $out_dir/${level}_${clock}_tree.png
    save_clocktree_image -clock $clock -width 1200 -height 700 $file
    require_file CLOCK-PICTURES $file
    puts "clock pictures: $file"
  }
} else {
  set file $out_dir/${level}_clock_nets.png
  save_image -width 800 -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} $file
  require_file CLOCK-PICTURES $file
  puts "clock pictures: $file"
}
