create_clock -name clk_core -period 13.02 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
