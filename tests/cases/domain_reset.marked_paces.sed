s/assign paced_live = sector_live & ~sector_marked;/assign paced_live = sector_live;/
s/assign paced_live_q = sector_live_q & ~sector_marked;/assign paced_live_q = sector_live_q;/
