# CLOCK TRUNK
set TRUNK_TAPS 8
set TRUNK_BUFFER sky130_fd_sc_hd__clkbuf_16
set TRUNK_SPACING 700            ;# um between repeaters
set TAP_BUFFER sky130_fd_sc_hd__clkbuf_16
set GATE_FEED_BUFFER sky130_fd_sc_hd__clkbuf_8
set MACRO_FEED_BUFFER sky130_fd_sc_hd__clkbuf_8
set CLOCK_BALANCE_TOLERANCE 0.10 ;# ns at ss between the mean arrivals of tap and gate groups

# CLOCK TREE
set CTS_BUFFERS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
set CTS_MAX_SKEW 0.15            ;# ns, the tree's own skew with the builder's reserve for routing
set CTS_MAX_SLEW 0.16            ;# ns at register clock pins at ss, for under 0.15 ns at typical once routed
set BALANCE_BUFFER sky130_fd_sc_hd__clkbuf_4

# REPAIR
set HOLD_MARGIN 0.10             ;# ns at both corners, for the step from estimated to extracted wires
