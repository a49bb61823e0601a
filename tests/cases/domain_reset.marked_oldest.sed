s/assign paced_q = sector_live_q & ~mark;/assign paced_q = sector_live_q;/
