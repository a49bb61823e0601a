s/assign output_load = ~trig_valid | trig_ready;/assign output_load = 1'b1;/
