# PLACEMENT
set PLACE_DENSITY 0.50
set PLACE_SETUP_MARGIN 0.0       ;# ns kept in hand by setup repair

# Share of each layer's tracks held back in the trial global route of the placed design.
set ROUTE_ADJUSTMENT 0.2

# Buffers that buffer_ports puts at the pins are kept from later repair.
set KEEP_PORT_BUFFERS 0
