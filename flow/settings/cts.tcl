# CLOCK TREE
set CTS_BUFFERS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
set CTS_MAX_SKEW 0.15            ;# ns, the tree's own skew with the builder's reserve for routing
set CTS_MAX_SLEW 0.22            ;# ns aimed at register clock pins at ss, 0.14 ns at typical by the tables
set BALANCE_BUFFER sky130_fd_sc_hd__clkbuf_4

# SRAM ADDRESS DRIVERS
set PREDRIVER_INPUT_SLEW 0.25     ;# ns at ss, for the driver pair to meet 0.04 ns at the pin
set SHARPEN_BUFFER sky130_fd_sc_hd__buf_8

# REPAIR
set TREE_SETUP_MARGIN 0.0        ;# ns kept in hand by setup repair
set HOLD_MARGIN 0.10             ;# ns at both corners, for the step from estimated to extracted wires
