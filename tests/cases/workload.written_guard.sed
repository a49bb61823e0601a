s/assign port_guard = port_time + 12'd9;/assign port_guard = port_time + 12'd5;/
s/assign port_guard_next = port_time + 12'd10;/assign port_guard_next = port_time + 12'd6;/
