Integration notes
=================

These notes are for the chip top that instantiates ``lpe_top`` as a hardened block.

Clocks
------

- ``clk_core`` carries the 76.8 MHz chip clock, and ``clk_cfg`` the same source divided by two outside the block, rising edges aligned.
- The arrival of ``clk_cfg`` at its pin must lie within 0.15 ns of the arrival of ``clk_core`` at its pin, early or late, at every corner.
  The block's constraints add this figure to the setup and hold uncertainty between the two clocks, so the paths between them inside the block hold with that skew.
  The chip top must check the figure at every corner, because the abstract timing model does not show the register paths between the two clocks inside the block.
- In scan shift both clock pins carry the 20 MHz scan clock in phase, and the divider is bypassed.

Resets
------

- ``rst_core_n`` and ``rst_cfg_n`` are asynchronous, active low, and are synchronized inside the block.
- A reset pulse must last at least two ``clk_cfg`` cycles, with both clocks running.
- ``test_mode`` bypasses the synchronizers, so in test modes both resets act straight from the pins.

Ports and pins
--------------

- The column stream (``col_*``) is pinned on the west half of the south edge and the profile stream (``prof_*``) on the east half, in bus order, as ``flow/pin_order.tcl`` lists them.
  Both neighbours abut there.
- AXI4-Lite, clocks, resets and test ports are on the west edge.
- Inputs are registered at the pins, with 5.9 ns of the period given to the front end on ``col_*``, 5.2 ns to the formatter on ``prof_*``, and 13 ns each way on AXI4-Lite against ``clk_cfg``.
- ``scan_in[7:0]`` and ``scan_out[7:0]`` are the ends of eight scan chains stitched by the flow.

Power
-----

- One supply pair, ``vccd1`` and ``vssd1``, with block power pins on met5.
- Signals route on met1 to met4 inside the block, so the chip top may route over it on met5 only between the block's straps.
- The static IR drop limit of 3% per rail is the block's share. The chip top must add its own drop to it.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/flow/views``: the GDS, the LEF abstract, a Liberty timing model and the SPEF for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, the netlist, the SDC, and the pin order.
Each timing model is written in a session with its corner alone, so that the fast model does not carry the slow corner's clock-to-output, and with the inputs driven ideally, so that the block's own port drivers are not counted into its arcs.
The models are written from the frozen design, which is not signed off yet (see the README), and the SRAM's timing is typical only, so figures through the macros are estimates.
