# Run in the GUI session (openroad -gui, offscreen), which alone can highlight.
set odb_file $::env(PICTURE_ODB)
set out_dir $::env(PICTURE_OUT)
file mkdir $out_dir
read_db $odb_file
set prefix eco_full_scale

# Every layer is hidden, so cells are drawn as outlines and the highlighted new gates stand out.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list "Layers/[$layer getName]" false]
}
select -type Inst -name ${prefix}_* -highlight 0

# WHOLE TOP
save_image -width 1200 -area {0 0 4468.8 1519.56} {*}$hidden $out_dir/full_scale_top.png

# RECORD FIFO
save_image -width 1200 -area {1440 1380 1640 1519.56} {*}$hidden $out_dir/full_scale_fifo.png
puts "pictures: $out_dir/full_scale_top.png $out_dir/full_scale_fifo.png"
