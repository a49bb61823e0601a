# u_ram1 turned half a turn, so its pins face away from the pin band it shares with u_ram0.
set macro_slot(u_ram1) {1 R180}
