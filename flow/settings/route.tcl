# GLOBAL ROUTE
# Share of each layer's tracks held back for detailed routing. The trial route of the placement uses
# the same figure.
set ROUTE_ADJUSTMENTS {met1 0.2 met2 0.2 met3 0.2 met4 0.2}

# REPAIR
set SLEW_MARGIN 20               ;# percent of the slew limits, for the step to extracted wires
set HOLD_MARGIN 0.10             ;# ns at both corners, for the step from estimated to extracted wires

# ANTENNAS
set DIODE_CELL sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN 30            ;# percent below the antenna ratios
