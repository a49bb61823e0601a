source constraints/edt_sector.func.sdc

# A port name that the partition does not have.
set_input_delay -clock clk_core -max 3.0 [get_ports rd_adress]
