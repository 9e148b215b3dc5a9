# FLOORPLAN
set OUTLINE compact
# Column channels of 76, 68 and 72 um west to east and a row channel of 80 um, sized from the routes
# that cross them (specification, Compact floorplan). The core is fixed by CORE_SIZE, so the shares
# are the widths themselves.
set MACRO_CHANNEL_SHARES {76 68 72}
set MACRO_ROW_CHANNEL 80

# PLACEMENT
# The assigner's loop lost 0.1 to 0.4 ns between the gates and the finished layout on the trial
# outlines, so setup repair keeps 0.1 ns in hand before and after the tree.
set KEEP_PORT_BUFFERS 1
set PLACE_SETUP_MARGIN 0.10

# CLOCK TREE
# A skew bound of 0.15 ns made the tree builder pad the ungated branches against the gated ones, 15
# to 20 levels deep and 6.5 ns at ss on the trial outline. At 0.30 ns, which the builder's own reserve
# for routing takes up as it did 0.20 ns, it built 9 to 14 levels and 4.3 to 4.8 ns.
set CTS_MAX_SKEW 0.30
set TREE_SETUP_MARGIN 0.10
# An aim of 0.20 ns at ss keeps the register clock pins near 0.13 ns at tt, where 0.22 ns left the
# speed grade's heaviest leaf at 146.7 ps against sign-off's 150 ps.
set CTS_MAX_SLEW 0.20

# SCAN
# Release 1.5's core and link reset synchronizers carry their assertion to a clock edge through two
# more stages, each pair stitched as a synchronizer of its own.
set SYNCHRONIZERS {u_core_reset.stages u_core_reset.g_edge.assert_stages u_cfg_reset u_link_reset.stages
    u_link_reset.g_edge.assert_stages u_cfg.core_sync}
