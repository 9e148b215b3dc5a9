source constraints/lpe_func.sdc
set_input_delay 1.0 -clock clk_core [get_ports {col_dat[*]}]
