# CLOCK LEAVES
set CLOCK_LEAF_SLEW 0.200        ;# ns at ss at register clock pins, about 130 ps at tt

# USEFUL SKEW
set USEFUL_SKEW_BUFFER sky130_fd_sc_hd__clkbuf_8
set USEFUL_SKEW_ROOM 0.35        ;# ns that a delayed register's own paths must have beyond its miss
