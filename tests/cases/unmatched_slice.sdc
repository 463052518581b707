source constraints/aou_slice_func.sdc

# names a port that the slice does not have
set_input_delay -clock clk -max 300 [get_ports req_ready]
