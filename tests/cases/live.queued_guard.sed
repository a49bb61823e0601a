s/queued_guard <= look_time + 12'd9;/queued_guard <= (look_time + 12'd9) \& ~12'd2;/
