create_clock -name clk_core -period 13.02 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5.9 [get_ports {col_valid col_data[*]}]
