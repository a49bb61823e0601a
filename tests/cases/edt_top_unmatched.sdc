source constraints/edt_top.func.sdc

# A port name from an earlier draft of the tagger interface, which matches no port.
set_false_path -hold -from [get_ports tag_start]
