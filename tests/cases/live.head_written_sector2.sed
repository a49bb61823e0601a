s/is_written_now(sector_time, sector_time_q, sector_live, port_guard, port_guard_next)/is_written_now(sector_time, sector_time_q, sector_live \& 4'b1011, port_guard, port_guard_next)/
