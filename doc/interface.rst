Yaroslavl-LPE interface
=======================

This document gives every port and register of ``lpe_top`` and the outcome wherever two requests can meet on one address or resource.
The function behind them is in *Yaroslavl-LPE specification*.

Ports
-----

============================ ===== ====== ========== ==========================================================
port                         dir   width  clock      meaning
============================ ===== ====== ========== ==========================================================
``clk_core``                 in    1                 core clock, 13.02 ns (11.837 ns in the speed grade)
``clk_cfg``                  in    1                 configuration clock, twice the core period, rising edges aligned with
                                                     ``clk_core`` within 0.15 ns
``rst_core_n``               in    1      async      core reset, active low
``rst_cfg_n``                in    1      async      configuration reset, active low
``col_valid``                in    1      clk_core   a column beat is on ``col_data``
``col_data``                 in    160    clk_core   column beat
``prof_valid``               out   1      clk_core   a profile beat is on ``prof_data``
``prof_data``                out   176    clk_core   profile beat
``s_axil_awvalid``           in    1      clk_cfg    write address valid
``s_axil_awready``           out   1      clk_cfg    write address ready
``s_axil_awaddr``            in    12     clk_cfg    byte address
``s_axil_wvalid``            in    1      clk_cfg    write data valid
``s_axil_wready``            out   1      clk_cfg    write data ready
``s_axil_wdata``             in    32     clk_cfg    write data
``s_axil_wstrb``             in    4      clk_cfg    byte strobes, 4'b1111 for every accepted write
``s_axil_bvalid``            out   1      clk_cfg    write response valid
``s_axil_bready``            in    1      clk_cfg    write response ready
``s_axil_bresp``             out   2      clk_cfg    OKAY (0) or SLVERR (2)
``s_axil_arvalid``           in    1      clk_cfg    read address valid
``s_axil_arready``           out   1      clk_cfg    read address ready
``s_axil_araddr``            in    12     clk_cfg    byte address
``s_axil_rvalid``            out   1      clk_cfg    read data valid
``s_axil_rready``            in    1      clk_cfg    read data ready
``s_axil_rdata``             out   32     clk_cfg    read data
``s_axil_rresp``             out   2      clk_cfg    OKAY (0) or SLVERR (2)
``scan_en``                  in    1                 scan shift enable, 0 in functional mode
``test_mode``                in    1                 test mode, 0 in functional mode
``scan_in``                  in    8                 scan chain inputs
``scan_out``                 out   8                 scan chain outputs, 0 until the chains are stitched
============================ ===== ====== ========== ==========================================================

Beat layouts and the column sequence are in the specification.
``prof_valid`` is high for exactly two consecutive cycles for each accepted column, beat 0 first.
Profile beats leave in the order in which their columns arrived.
``prof_data`` is all zeros in cycles in which ``prof_valid`` is low.

AXI4-Lite slave
---------------

- The slave serves one access at a time.
  ``s_axil_awready`` and ``s_axil_wready`` rise together, only in a cycle in which both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, so address and data are always taken in the same cycle.
  ``s_axil_arready`` rises only in a cycle in which ``s_axil_arvalid`` is high.
- When a write and a read are both offered to an idle slave, they take turns: the one of the kind not served last goes first.
  A write goes first after a configuration reset, and a core reset alone keeps the turn.
  The slave chooses at a ``clk_cfg`` edge at which it is idle, between the requests valid at that edge, and a write counts as valid only with both ``s_axil_awvalid`` and ``s_axil_wvalid`` high.
  The chosen ready rises in the next cycle, and a request that becomes valid in that cycle waits for the next turn.
- Every ready output is low while ``clk_cfg``'s reset is asserted or its synchronizer has not released it, while an access is in progress, and from at most two ``clk_cfg`` cycles after ``rst_core_n`` is asserted until the core is out of reset.
  An access is in progress from its address handshake to its response handshake, both included.
  An access taken in those two cycles is performed and answered after the core reset.
- A write with ``s_axil_wstrb`` other than 4'b1111, a write to a read-only or unmapped address, and a read of an unmapped address are answered SLVERR, write nothing, and read 0.
- Address bits 1:0 are ignored.
- Counting the cycle of the address handshake as cycle 0, B or R rises at the second ``clk_cfg`` edge after the handshake and is high from cycle 3 in normal operation.
  In release 1.5 and the three-lane derivative, a read of COEF and a write of COEF that waits for a lane read (*Where requests meet*) are answered one ``clk_cfg`` cycle later, from cycle 4.
  In releases 1.0 to 1.4 every access is answered from cycle 3 in normal operation.
  While the core is out of reset it is high by cycle 8.
- The core performs a command at the third ``clk_core`` edge after the handshake at the earliest.
  A command handshaken less than one ``clk_core`` cycle before ``rst_core_n`` falls, or later, waits, and is performed and answered after the core reset ends.
  A command handshaken earlier is performed before the reset reaches the core, with the register values from before it, and may be answered while ``rst_core_n`` is still low.
  In releases 1.0 to 1.4 a command handshaken at the last ``clk_cfg`` edge before ``rst_core_n`` falls is performed at the next ``clk_cfg`` edge and answered during the reset, and a read of STATUS, COUNT or FRAMES then returns their cleared values. A command handshaken later waits, and is performed and answered after the core reset ends.

Registers
---------

=============== ======== ====== ============================ ======================================================
address         name     access reset                        fields
=============== ======== ====== ============================ ======================================================
0x000           ID       RO     0x4C504531                   block identifier
0x004           CTRL     RW     0                            [0] run
0x008           THRESH   RW     0x10                         [7:0] level, least peak sample of a candidate
0x00C           GATE     RW     0x40                         [10:0] rows, greatest match distance
0x010           STATUS   RO     0                            [0] active (started at a frame_start), [1] frame_ok
0x014           COUNT    RO     0                            [15:0] drops, [31:16] beats, both saturating
0x018           FRAMES   RO     0                            [15:0] count of complete frames, wrapping
0x040 + 4j      LINE_ROW RW     128 + 256j                   [10:0] nominal row of line j (j = 0 to 7)
0x060 + 4j      XMAP     RW     0x01000000                   [15:0] x0, [31:16] x1 of line j
0x404           PREDICT  RW     0                            [0] nominal, predict from LINE_ROW in every frame
0x800 + 4a      COEF     RW     none (SRAM)                  coefficient word a = {line, segment}, 0 to 511
=============== ======== ====== ============================ ======================================================

Bits that a register does not define read 0 and are ignored on writes.
COUNT and FRAMES are cleared by a core reset and keep counting through a configuration reset.
They take their events at fixed cycles, counted from the cycle in which the beat named is on ``col_data`` (*Cycle schedule* in the specification).
``COUNT.drops`` takes the candidate drops of a column in cycle 7 after its beat 0.
``COUNT.beats`` takes a dropped beat 0 in cycle 5 after that beat, and a dropped beat 1 in cycle 4 after that beat, so a column dropped by the index or spacing rule adds both beats in one step.
``FRAMES`` takes a frame in cycle 5 after beat 0 of its column 1023.
``STATUS.active`` and ``frame_ok`` are set in cycle 3 after beat 0 of the accepted column that sets them, a ``frame_start`` column for ``active`` and column 1023 for ``frame_ok``.
A read can therefore show the beats of a later drop before the candidate drops of an earlier column.
STATUS, COUNT and FRAMES are sampled when the core performs the read.
A read of COEF returns copy 0 of the table.
PREDICT exists from release 1.4.
A block without it answers SLVERR to every access at 0x404, so a read of 0x404 that answers OKAY identifies a block with ``PREDICT``: release 1.4 or later, or the three-lane derivative.
A beat 0 that sees CTRL.run at 0 is dropped.
STATUS.active and ``frame_ok`` clear one core cycle after run is cleared, whether or not a beat arrives, and the engine restarts at the next ``frame_start`` after run is set again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - coefficient write and a lane read of the same address in one cycle
     - the write waits one cycle, the read returns the old word
   * - coefficient write and a lane read of another address
     - both in the same cycle
   * - PREDICT write while a frame runs
     - the frame keeps the mode that it took at its ``frame_start`` column, and the first frame that starts after the write response takes the new value
   * - LINE_ROW write while a frame runs in nominal prediction
     - LINE_ROW must be written only between frames or while run is 0. A write inside the frame moves the predictions of its line by the size of the write for the rest of the frame, and a move larger than GATE.rows loses the line until the next ``frame_start``
   * - column in flight during a coefficient or register write
     - it may use the old or the new word or value (free order); columns whose beat 0 enters after the write response use the new one
   * - prediction read of a column whose rows are still in the assigner, write-back or buffer
     - the read takes the rows of the newest such column (forwarded), never the memory's older word
   * - prediction write and read on one pair
     - the read goes first, the write waits in its one-entry buffer
   * - SRAM port clocks (from release 1.1)
     - a macro port sees a clock edge only in a cycle in which it reads or writes, with three additions: on a calibration macro port 0 also in the cycle after a write and port 1 in the cycle after a read, and every port in each cycle of a core reset; prediction port 1 is clocked only in reset
   * - AXI read and write offered together
     - they take turns, a write first after a configuration reset, and a core reset alone keeps the turn
   * - AXI access while ``rst_cfg_n`` is asserted
     - ready outputs low, nothing is taken
   * - AXI access while only ``rst_core_n`` is asserted
     - ready outputs low from at most two ``clk_cfg`` cycles after the assertion, nothing is taken. A command handshaken less than one ``clk_core`` cycle before the assertion waits and is performed and answered after the core reset, and an earlier one is performed before the reset reaches the core and may be answered during it
   * - AXI access in the first cycle after ``rst_cfg_n`` ends
     - taken once the slave's synchronizer and ``core_up`` have released it, at the fourth ``clk_cfg`` edge after the release (the third in test mode), answered as usual
   * - AXI access in the first cycle after ``rst_core_n`` ends
     - taken once ``core_up`` is seen, at the fourth ``clk_cfg`` edge after the release and at most the sixth (the third in test mode), answered as usual
   * - column beats while ``rst_core_n`` is asserted, or at the first two ``clk_core`` edges after it ends
     - dropped; the engine then waits for the next ``frame_start`` with run set (in test mode the first edge after the release can take a beat)
   * - column beats after ``rst_cfg_n`` alone
     - columns in flight complete; later beats are dropped until run is set and a ``frame_start`` arrives
