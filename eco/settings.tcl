# SWAPS
# Each banned AND-OR or OR-AND gate becomes its inverting twin followed by an inverter. The twin
# takes half the drive, the inverter the whole of it, so that the pair fits near the old footprint.
set INVERTING_TWIN {
    a22o a22oi  a31o a31oi  a211o a211oi  a2bb2o a2bb2oi
    o22a o22ai  o31a o31ai  o211a o211ai  o2bb2a o2bb2ai
}
set TWIN_DRIVE {1 1 2 1 4 2}

# Drive-1 clock cells take the drive-2 clock cell on a clock net and the plain cell elsewhere.
set CLOCK_CELL_SWAPS {
    clkbuf_1 {clkbuf_2 buf_1}  lpflow_clkbufkapwr_1 {clkbuf_2 buf_1}
    clkinv_1 {clkinv_2 inv_1}  lpflow_clkinvkapwr_1 {clkinv_2 inv_1}
}

# Delay cells become plain buffers of their drive, and hold repair pads again what they held.
set DELAY_FAMILIES {^(dlygate|dlymetal|clkdlybuf)}

# REPAIR
set ECO_ROUNDS 10
set ECO_SLEW_MARGIN 20              ;# percent of the slew limits
set ECO_SETUP_MARGIN 0.02           ;# ns
# Sign-off's extraction puts some gated clocks' arrivals at ff up to 0.13 ns later than the
# flow's does, and a margin of 0.05 ns left four scan links under its hold check.
set ECO_HOLD_MARGIN 0.10            ;# ns

# Setup slack at ss that every long route gets back, about what the slowest of them (the input
# registers to the assigner) had before the kit update.
set LONG_ROUTE_SLACK 0.5            ;# ns

# ANTENNAS
set ECO_ANTENNA_ROUNDS 3
