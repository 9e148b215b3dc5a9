# FLOORPLAN
set OUTLINE lane3
set MACRO_CHANNEL_SHARES {52 44 36}
set MACRO_ROW_CHANNEL 80

# Seven macros. The slot of the lower row between the two prediction columns is left to the input
# stage and the assigner, with the four prediction memories round it, and the calibration copies
# stand east of it, two above their lanes.
set MACRO_PLACEMENT {
    u_pmem0.u_macro 0 0 MY
    u_pmem1.u_macro 0 1 MY
    u_pmem2.u_macro 1 1 MY
    u_pmem3.u_macro 2 1 R0
    u_cmem0.u_macro 2 0 MX
    u_cmem1.u_macro 3 0 R180
    u_cmem2.u_macro 3 1 R180
}

# PLACEMENT
set KEEP_PORT_BUFFERS 1
set PLACE_SETUP_MARGIN 0.10

# CLOCK TREE
set CTS_MAX_SKEW 0.30
set TREE_SETUP_MARGIN 0.10
set CTS_MAX_SLEW 0.20

# SPARE CELLS
# The islands are placed so that every cell has one within 130 um, so at this reach every clk_cfg
# register has a spare flop on its own clock within 130 um as well.
set SPARE_CFG_REACH 130
set SPARE_CFG_LEAST 2

# SCAN
# Release 1.5's core and link reset synchronizers carry their assertion to a clock edge through two
# more stages, each pair stitched as a synchronizer of its own.
set SYNCHRONIZERS {u_core_reset.stages u_core_reset.g_edge.assert_stages u_cfg_reset u_link_reset.stages
    u_link_reset.g_edge.assert_stages u_cfg.core_sync}
