s/assign mark_rst_in_n = rst_core_n | rst_fe0_n | rst_fe1_n | rst_fe2_n | rst_fe3_n;/assign mark_rst_in_n = rst_core_n | rst_fe0_n | rst_fe1_n | ~rst_fe2_n | rst_fe3_n;/
