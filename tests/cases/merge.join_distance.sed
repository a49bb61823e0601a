s/(look_distance < 12'd8)/(look_distance < 12'd7)/
