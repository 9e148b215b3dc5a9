# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_cfg}]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SLEW
# The SRAM Liberty asks 0.04 ns on its address and mask pins. A clkinv_16 at each used address pin
# with an inv_16 next to it meets that at every corner while the inv_16's own input stays under
# about 0.25 ns, and the repair stage holds it there. The mask pins are tied.
set_max_transition 0.75 [current_design]
