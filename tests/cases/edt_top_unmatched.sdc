source constraints/edt_top.func.sdc

# A bus name from before the descriptor was widened, which matches no port.
set_input_delay -clock clk_core -max 5.4 [get_ports {tag_data[*]}]
