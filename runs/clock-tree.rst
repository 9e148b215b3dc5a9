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
