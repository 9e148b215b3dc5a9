Clock tree
==========

These runs built the clock trees on the placement of *South-edge congestion* and took them through routing and sign-off's timing checks.
Figures come from ``make clock_report``, which takes each register's arrival midway between early and late.

First tree
----------

The tree builder with a slew target of 0.22 ns at ``ss`` gave ``clk_core`` 616 buffers on 16 levels and 124,000 um of wire, with an insertion delay of 4.5 to 4.8 ns at ``ss``.
The clock enters at the west edge and reaches the east end of the band 3 mm away and the upper SRAMs, so the depth follows from the floorplan.
``clk_cfg`` has 86 registers near its pin and arrived at 2.1 ns, 2.4 ns before ``clk_core``, which would have cost hold buffers on every path between the clocks.
The SRAM clock pins sit on leaves of the register tree and arrive within 0.08 ns of the registers' mean at both corners, so no tree of their own was needed.

A chain of ``clkbuf_2`` cells behind the ``clk_cfg`` port, grown until the gap was under half a buffer, brought ``clk_cfg`` to 4.61 ns against 4.74 ns for ``clk_core``.

Legalizing the chain
--------------------

The 13 buffers of the chain stood on one spot, and detailed placement then moved cells 572,000 um in all, up to 397 um, and lengthened the wire by 7%.
The trial route went from no area over 115% to 11% over 115% with a peak of 302%, and setup from +0.12 ns to -4.01 ns, on paths of ``g_cal[2]`` whose cells had been moved into the east margin.
Setup repair then resized 23,006 cells and buffered anew, and its new cells landed in the channels and margins.
Locking every unchanged cell while new and resized cells find their places kept the displacement at 53 um in all and the trial route clean, and the repair after the tree then closed setup at +0.41 ns.

After routing
-------------

On extracted wires the chain of ``clkbuf_2`` cells lost more delay than the ``clk_core`` tree, and sign-off's timing checks found these:

================================= ============================= =============================== ===============================
item                              with ``clkbuf_2``, 0.22 ns    with ``clkbuf_4``, 0.16 ns      last layout
================================= ============================= =============================== ===============================
``clk_cfg`` minus ``clk_core``    -0.441 ns ss, -0.233 ns ff    +0.011 ns ss, -0.019 ns ff      -0.005 ns ss, -0.017 ns ff
slew into the ``clk_cfg`` root    1.408 ns ss (limit 0.75)      within the limit                within the limit
register clock pins at typical    172.69 ps, 13 pins over 150   within 150 ps                   within 150 ps
``clk_core`` skew, extracted ss   0.494 ns                      0.347 ns                        0.492 ns
``clk_core`` mean arrival, ss     4.031 ns                      4.659 ns                        5.904 ns
clock buffers                     628                           964                             835
================================= ============================= =============================== ===============================

The last buffer of the chain drove the wire to the root of the ``clk_cfg`` tree, which a ``clkbuf_2`` could not do within the slew limit.
The chain is now built of ``clkbuf_4`` cells (12 of them, 15 on the last layout), the slew target at register pins is 0.16 ns at ``ss``, and the ECO stage measures the gap on extracted wires and adds buffers to the chain if ``clk_cfg`` is still early by more than half a buffer (0.216 ns), which it was not.

Sign-off's clock checks then passed at every corner in both modes.
On the last layout, whose chains end on reset flops, the tree builder went two levels deeper (18) and the mean arrival at ``ss`` rose to 5.9 ns.
Its registers on port paths lie within 0.26 ns of their clock's mean at ``ss``, and the SRAM clock pins within 0.21 ns.

What is left: an insertion delay of 4.6 to 5.9 ns at ``ss`` puts 0.46 to 0.59 ns of derate between the early and late edges of every path, which CRPR gives back only on the shared part of the tree.
The depth moves by two levels between placements of the same netlist, and nothing in the flow bounds it.

Trunk and slew aim at 2:1
-------------------------

The outline at 2:1 widened the band to 3,483 um, and the tree builder with the old settings (slew aim 0.16 ns at ``ss``, skew bound 0.15 ns) gave ``clk_core`` 976 buffers on 21 levels and a mean insertion of 6.78 ns at ``ss`` at placement.
The expanded clock path showed where the time went: six top levels of ``clkbuf_16`` at 0.45 to 0.52 ns each on long wires, and a chain of five ``clkbuf_16`` with 0.01 pF loads in the middle, which is padding that balances the ungated registers against those behind the clock gates.

A trunk of our own (commit df23312) split all registers by bisection into eight groups of equal count, put a tap at each group's centroid, joined the taps pairwise by ``clkbuf_16`` branches with repeaters every 300 or 700 um back to the west-edge pin, hung the clock gates and SRAM clock pins from buffers of their own at the taps, and left the tree builder only the local trees.
It did not pay off:

- every trunk stage costs 0.30 to 0.50 ns at ``ss`` however short its wire, so the trunk itself took 2.1 ns at 300 um spacing and 2.6 ns at 700 um with its three branch levels;
- the groups behind the clock gates arrived 0.9 to 2.6 ns after the tap groups (3.45 to 6.04 ns), since the gate, its feed and a gated tree of up to six levels come on top;
- a balancing loop that puts ``clkbuf_4`` cells (0.22 ns each) ahead of the early groups crept upwards and did not bring 20 groups within 0.1 ns in 20 rounds;
- a spine to the centroid with the builder below it (``-clk_nets``) left the gated branches unbalanced, 4.64 to 7.19 ns.

The trunk was therefore dropped (commit d8e763a).
Experiments on the same placement then showed that the slew aim sets the depth, not the buffer distance or the cluster size:

============================================ ================== ============
tree builder setting                         mean insertion ss  clock cells
============================================ ================== ============
slew aim 0.16 ns, skew bound 0.15 ns         6.78 ns            1,528
buffer distance 300 um                       7.40 ns            1,742
buffer distance 600 um                       6.16 ns            1,563
clusters of 30, 100 um                       5.53 ns            1,637
slew aim 0.20 ns                             6.33 ns            1,232
slew aim 0.22 ns                             4.37 ns            1,069
slew aim 0.22 ns, skew bound 0.45 ns         4.25 ns            1,118
============================================ ================== ============

The ``ss`` to ``tt`` ratio of a clock buffer's output slew is 1.54 to 1.60 in the Liberty tables, so an aim of 0.22 ns at ``ss`` gives about 0.14 ns at typical, inside sign-off's 150 ps.
The aim is now 0.22 ns with the skew bound kept at 0.15 ns, since a looser bound trades hold buffers and port skew for little.
On the inset floorplan the tree came out at 5.31 ns mean insertion at ``ss`` with 0.09 ns of skew at placement, the depth once more moving with the placement.

Sign-off's clock checks on the first routed layout at 2:1 (flow of commit fec6aa5)::

    pass slew/func/tt_025C_1v80: 128.91 ps (at most 150), u_join.g_cand[2].g_caught.caught_u[5]$_DFFE_PP_/CLK; 0 of 5700 pins over
    pass port_skew/func/ss_100C_1v60/clk_core: 0.17604 ns (at most 0.5), u_cfg.core_sync$_DFF_PP0_/CLK at 5.315, mean 5.139
    pass port_skew/func/ff_n40C_1v95/clk_core: 0.083889 ns (at most 0.5), u_cfg.core_sync$_DFF_PP0_/CLK at 1.971, mean 1.887

================================= ============================ ============================
item                              frozen layout, 2.41:1        first layout at 2:1
================================= ============================ ============================
``clk_core`` mean arrival, ``ss`` 5.904 ns (6.02 extracted)    5.139 ns
``clk_core`` mean arrival, ``ff`` n/a                          1.887 ns
clock skew (sign-off)             0.51 ns                      0.42 ns
clock slew at typical             within 150 ps                128.91 ps
================================= ============================ ============================

What is left: the insertion delay is still set by the tree builder, and it moves by levels between placements; our own trunk would need the gates fed from higher up the trunk to pay off.
