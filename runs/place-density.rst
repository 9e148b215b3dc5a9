Placement runs
==============

These runs set the placement density and the keep-outs of the first full netlist.
The RTL was still changing, so the cell count moved by about 0.5% between runs, and a run is compared with its neighbour only.
Timing is the worst setup slack at ``ss_100C_1v60`` with ideal clocks, and congestion comes from a trial global route of the detailed placement with a fifth of each layer held back (``make congestion``).

The first run placed at a density of 0.60 and judged timing straight after global placement.
Three endpoints of ``u_assign`` failed by up to 0.76 ns, and detailed placement with repair closed them at +0.90 ns.
The trial route gave this::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 144% near (938.4, 0.0) um.
    With 6087 tracks over 115% and 2 gcell edges short of free tracks (1.0 tracks a crowded gcell)

The congestion is horizontal and lies along the south edge, where the column stream's input registers sit beside their pins and feed the assigner.
Routability-driven global placement left the database byte for byte as it was, so the placer saw no congestion by its own estimate.

A density of 0.50 then showed -5.35 ns after global placement.
The worst path ended in an ``o21ai_1`` driving 0.17 pF with a 5 ns slew, a long net that the placer had left unbuffered.
So global placement is now followed by a repair of slew and load before its timing is reported, and the figures after that change are the ones to compare.

The congestion map next showed a peak at the mouth of the channel between the prediction columns, where the routes of ``u_pmem1`` and ``u_pmem3`` enter the band.
Partial blockages at 30%, 30 um deep into the band and 30 um wider than each channel, moved the peak 40 um south but did not lower it.

================================ ========== ========== ======= ======== ================ ==========
run                              global     detailed   over    peak     place of peak    edges short
================================ ========== ========== ======= ======== ================ ==========
0.60, no repair after global     -0.757 ns  +0.903 ns  8%      144%     (938, 0)         2
0.55, repair after global        -0.384 ns  +0.661 ns  10%     147%     (800, 276)       0
0.55, channel mouths             -0.474 ns  +0.484 ns  10%     145%     (800, 235)       0
0.50, channel mouths             -0.158 ns  +0.732 ns  8%      149%     (828, 0)         1
================================ ========== ========== ======= ======== ================ ==========

We kept 0.50 with the channel mouths, which is the best timing at both points with the same congestion within the spread of the runs.
The congestion itself is not fixed, and only routing will tell whether it closes.
The later runs of *South-edge congestion* changed the wire model and the floorplan, so these figures hold for their own day only.
