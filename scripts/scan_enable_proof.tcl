source [file dirname [info script]]/load_level.tcl
set name SCAN-ENABLE-PROOF
set netlist $::env(PROOF_NETLIST)
set sdc_file constraints/edt_sector.shift.sdc
set out_dir $::env(PROOF_OUT)
file mkdir $out_dir

# DESIGN IN SHIFT
foreach file [list $cell_dir/sg13g2_stdcell_[dict get $cell_corner slow].lib \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner slow].lib $netlist $sdc_file] {
  require_file $name $file
}
read_liberty $cell_dir/sg13g2_stdcell_[dict get $cell_corner slow].lib
read_liberty $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner slow].lib
read_verilog $netlist
link_design edt_sector
read_sdc $sdc_file

# PINS THAT THE FALSE PATHS NAME
# The constraints are written back by the timer, so the pins are the ones that it matched, not a pattern.
write_sdc -no_timestamp $out_dir/shift_as_read.sdc
set stream [open $out_dir/shift_as_read.sdc]
set text [regsub -all {\\\n} [read $stream] " "]
close $stream
set named {}
foreach command [split $text \n] {
  if {[string match "set_false_path *" $command]} {
    foreach {- pin_name} [regexp -all -inline {get_pins \{([^\}]+)\}} $command] {
      lappend named $pin_name
    }
  }
}
if {![llength $named]} {
  check_fail $name "no false path in $sdc_file names a pin"
}

# SCAN ENABLE OF EACH
# A named pin must be the D input of a scan flop whose SCE the case analysis of shift holds at 1, so that the
# flop loads SCD and never captures D.
set failures 0
foreach pin_name $named {
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set enable [get_pins -quiet [get_full_name $cell]/SCE]
  if {[get_name $pin] ne "D" || ![llength $enable]} {
    puts "$pin_name: not the D input of a scan flop"
    incr failures
    continue
  }
  set value [sta::pin_sim_logic_value $enable]
  puts "$pin_name: SCE $value"
  if {$value ne "1"} {
    puts "$name: SCE of [get_full_name $cell] is $value in shift"
    incr failures
  }
}
if {$failures} {
  check_fail $name "$failures of [llength $named] named pins are not held off by SCE = 1"
}
puts "$name PASS: SCE is 1 in shift on all [llength $named] flops whose D the false paths name"
