read_db $::env(SCAN_ENABLE_BAD_BASE)
set block [ord::get_db_block]

# SCAN ENABLE FROM DATA
# The first synchronizer stage of write-time bit 5 takes its SCE from the net on its own D pin, so SCE is no
# longer constant in shift while the false path still names that D pin.
set flop [$block findInst {u_write_time.u_sync_time.stage1_q\[5\]$_DFF_PN0_}]
if {$flop eq "NULL"} {
  error "no first synchronizer stage of write-time bit 5"
}
set data [[$flop findITerm D] getNet]
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $data
puts "SCE of [$flop getName] now on net [$data getName]"
write_verilog $::env(SCAN_ENABLE_BAD_NETLIST)
