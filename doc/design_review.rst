Design review
=============

The plan was reviewed twice against the requirements, each time by reading it and working concrete cases through it, the changed floorplan of the outline at 2:1 was reviewed a third time, the gated SRAM port clocks of release 1.1 a fourth, the 84.48 MHz speed grade of release 1.2 a fifth, and the compact derivative of release 1.3 a sixth.
The metal ECO of release 1.4, the first part of the three-lane derivative and the reset crossings mended in release 1.5 have reviews of their own.
Each row gives the failing case, its severity, the fix taken into the specification, and the testbench run or flow check that covers it.
Runs are named by their plusargs (``+test=NAME``) and flow checks by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A configuration reset alone clears the request toggle, and the core writes word 0 with no access. A core reset during a write loses it while the slave still answers OKAY.
     - serious
     - Registers and the core end of the handshake are reset by ``rst_cfg_n`` only. The slave's request registers clear synchronously. Commands wait while the core is in reset.
     - ``core_reset``, ``cfg_reset``
   * - R2
     - With the lane's clock gated, its held read address 0 blocks a write to word 0 for ever.
     - serious
     - Port 1 is enabled only for valid points, and a write compares only with valid reads.
     - ``coef``
   * - R3
     - Flat or saturated samples give 255/256 of a row, (200, 100, 60) passes and wraps, and a zero sample has no logarithm.
     - serious
     - The peak must be at least both neighbours, samples are taken as at least 1, a zero denominator gives 0, and the offset is clamped to half a row.
     - ``review``
   * - R4
     - Nearest-line labels pushed up after a double peak shift every line above it, and the shift persists.
     - serious
     - Matching within a gate, the nearest candidate keeps a line, a label that does not rise is dropped, and no candidate moves.
     - ``review``
   * - R5
     - Macro pin faces lie on the core edge.
     - serious
     - Orientation by column and 40 um margins.
     - ``make check_floorplan``
   * - R6
     - SRAM address pins allow 0.04 ns of slew and read-data pins 27.6 fF.
     - serious
     - A ``clkinv_16`` within 40 um of each used address pin with an ``inv_16`` next to it, wmask tied, one buffer beside each used read-data pin.
     - ``make check_floorplan`` (driver reach) and sign-off ``electrical`` in the whole sign-off of the flow of 6818cdb: no address pin over 0.04 ns at any corner (0.0369 ns at ``ss``) and no read-data pin over its load, run records *SRAM address drivers* (third attempt) and *Whole sign-off at 2:1*
   * - R7
     - Short frames read stale rows.
     - moderate
     - Forwarding by column index from the assigner, the write-back stage and the write buffer.
     - ``review``, ``random``
   * - R8
     - A prediction of -5 is stored as row 2,040.
     - moderate
     - Predictions are clamped to 0 to 2,047 before matching and before write-back.
     - ``review``
   * - R9
     - Latency was counted from the first beat only.
     - moderate
     - A schedule of both beats at both lane counts, and a join that waits for every slot.
     - ``workload``, ``review``
   * - R10
     - 45% utilization against an outline of about 2:1.
     - moderate
     - Utilization counts cells with their scan growth, taps and macros over the core, as sign-off's utilisation does, and the outline is sized for 45% at 2:1.
     - ``make check_floorplan`` (aspect 1.95 to 2.05:1, utilization 44% to 46%) and sign-off ``goals`` (die area 5.98 to 6.29 mm2): 2.000:1 and 45.02% at the floorplan, 6,098,429 um2 in the whole sign-off of the flow of 6818cdb, run records *Outline at 2:1* and *Whole sign-off at 2:1*
   * - R11
     - Keeping three lanes for their cell count misses the locked 2,048 cycles a frame.
     - moderate
     - Cells counted at both lane counts at the first synthesis.
     - run record *First synthesis: lane count*

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Both resets end while the imager streams. The first frame stores rows from the reset values of ``LINE_ROW``, and later writes of ``LINE_ROW`` are never read.
     - serious
     - ``CTRL.run``, 0 after a configuration reset. Beats are dropped until run is set, and ``frame_ok`` is cleared while run is 0, so the nominal rows serve until a complete frame has been processed after the start.
     - ``second_review``
   * - S2
     - A missing line's stored row stands still while the surface moves, ties with the next line's row and captures its peaks.
     - serious
     - A missing line takes the correction of the nearest found line, so its stored row moves with the surface.
     - ``second_review``
   * - S3
     - A reset of one end of the toggle handshake fakes a response or a write.
     - serious
     - Nothing on the handshake is reset by the core reset. The slave's request registers clear synchronously while the core end is held in reset, so the core never sees a changed request.
     - ``core_reset``, ``cfg_reset``
   * - S4
     - The skew between the two clock pins has no figure, and the constraints treat the edges as aligned.
     - moderate
     - The chip holds the skew within 0.15 ns, and the constraints add it to the setup and hold uncertainty between the two clocks.
     - sign-off ``slack`` in func at every corner on the routed layout

Floorplan review
----------------

The outline changed from 2,992.76 x 1,243.04 um to about 3,483 x 1,741 um at the RTL freeze, when utilization came to count the macros.
This review had only the requirements and the changed floorplan, and rebuilt the outline, macros, taps and power grid from the kit's views to check them.
It worked pin counts per edge, channel capacity, the longest macro-to-pin routes at ``ss``, the address slew, taps and halos, IR drop and the top-edge rule, and found these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The core equals the die, so the ground rail of the edge rows, 128 strap ends with their via stacks and the wells of the edge cells lie up to 0.24 um outside the block, on the south edge where both neighbours abut.
     - serious
     - The core is inset from the die by 4.6 um at the west and east edges and 2.72 um at the south and north edges. The die is 3,492.32 x 1,746.24 um, 6.098 mm2.
     - ``make check_floorplan``, sign-off ``routing`` and ``drc``
   * - F2
     - The clkinv_16 and inv_16 pair keeps an address pin within 0.04 ns at ``ss`` only while the inv_16's input stays under about 0.29 ns (40 um of wire) to 0.43 ns (10 um). The library allows 1.5 ns there.
     - moderate
     - The repair stage holds the predrivers' inputs under 0.25 ns, since the constraints cannot bound a single pin's slew.
     - sign-off ``electrical`` at ``ss``
   * - F3
     - ``wmask0`` carries the same 0.04 ns limit and gets no driver.
     - none
     - The mask pins are tied high, since every write is a whole word, and a constant pin has no slew. The specification now says so.
     - sign-off ``electrical``
   * - F4
     - The band's density at the floorplan was given as 12%, which is the figure over the whole core less the macros. The band itself holds 14.7%.
     - minor
     - Corrected in the specification.
     - none needed
   * - F5
     - The specification did not say which faces of the calibration memories land in the east and north margins, where 22 address driver pairs then stand.
     - minor
     - A table of faces by pin group and macro in the specification. The margins have the track capacity for them.
     - ``make check_floorplan`` (driver reach)
   * - F6
     - ``MACRO_HALO`` was commented as rows but is used in um.
     - minor
     - Comment corrected.
     - none needed

The cases that held: pins per edge (4.98 um and 9.05 um steps on the south edge, 3.68 um on the west), channel demand under 45% of the free tracks in every channel, the upper calibration memories' ``dout1`` reaching the band with 4.5 ns to spare, a register stage needed and present before the profile pins, taps in every row segment, static drop of 0.95 to 1.73% against 3% by its own mesh solution, and both macro rows on the 6.9 um grid.

Port clock review
-----------------

The power change of release 1.1 gates each SRAM port clock.
This review had only the requirements and the changed clock plan, and took its figures from the kit's Liberty of ``sdlclkp_4``, the macro and the flops.
It worked the clock-gating check at ``ss``, hold at the macro inputs with the gate's delay, the macro's read data across stopped clocks, scan through the gates, a configuration write against a lane read of the same word, reset and the power estimate.
Before the review, a probe had run the workload on gates that opened exactly in the cycles of an access, and it failed (``make test_power_gating``): the calibration macros' port 0 kept the last write as its sampled access, and the lanes' later reads of that word came back undefined.
The plan then gave port 0 the edge after each write, and the review found the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A lane reads word W on port 1 and the configuration write of W waits one cycle. At the next edge port 0 writes W while port 1, whose clock has stopped, still holds the read as its sampled access.
     - serious
     - Port 1 of each calibration macro also gets the edge after each read, as port 0 gets the edge after each write.
     - ``make test_power_gating`` shows the same fault on port 0. The macro model acts only at clock edges, so no run shows it on port 1.
   * - P2
     - After power-up, scan or a core reset a port that is not accessed keeps whatever it sampled last. Prediction port 1 never gets an edge at all.
     - moderate
     - Every gate is open while the core is in reset, when every chip select is high.
     - ``core_reset``, ``make power_reset_check``
   * - P3
     - The gate's enable needs 0.39 to 0.44 ns of setup at ``ss`` against 0.10 ns for the chip select at the macro, at about the same clock arrival, so a chip select path with less than 0.5 ns of slack would fail.
     - moderate
     - None needed in the RTL. The ECO repairs setup on the gates' enables like any other path.
     - ``make power_eco`` timing, sign-off ``slack`` of ``lpe_power``
   * - P4
     - The macro clock pins arrive 0.10 to 0.14 ns later at ``ff``, which takes hold from every macro input. A hold buffer between an address driver pair and its pin breaks the 0.04 ns slew limit, which only the pair meets.
     - moderate
     - The ECO holds the nets from each predriver to its macro pin, so that hold repair pads upstream of the pair.
     - sign-off ``slack`` and ``electrical`` of ``lpe_power``, ``make power_hold_share``
   * - P5
     - The eight closing registers are not on a scan chain, against full scan in eight chains.
     - minor
     - The ECO builds them as scan flops and stitches each into a chain of its own, at the link whose next flop lies nearest, so every chain grows from 712 to 713 flops. It repairs hold on the new links with the test inputs free.
     - ``make power_scan_flush``
   * - P6
     - The plan said read data holds until the next read. The kit's model drives it unknown after every rising edge of the port clock.
     - minor
     - The specification now says read data is valid from the read's falling edge until the port's next rising edge, where both readers register it.
     - ``axi``, ``coef``
   * - P7
     - The plan counted 13.8 pJ on the rising edge only. The Liberty charges both edges, 2.12 mW a port. By its count the change comes to about 100 mW against the 109.0 mW target.
     - minor
     - Corrected in the specification.
     - sign-off ``power`` of ``lpe_power``
   * - P8
     - The core reset is asserted asynchronously into the gates' enables, and an assertion just before a clock edge can give a short pulse on a macro clock.
     - minor
     - None. The chip selects of release 1.0 are reset asynchronously in the same way, and the reset lasts at least two ``clk_cfg`` cycles, whose full edges sample the chip selects high.
     - none
   * - P9
     - Read data now leaves the macro later by the gate's delay, which comes off the half cycle from ``dout`` to its register at ``ss``.
     - minor
     - None needed. The figures rest on the macro's typical-only view, as in release 1.0.
     - sign-off ``slack`` of ``lpe_power``

Speed grade review
------------------

The 84.48 MHz speed grade of release 1.2 is the release 1.1 RTL built again by the whole flow at 11.837 ns on the updated kit, inside the fixed outline and pins.
This review had only the requirements and the speed grade's plan (RTL changes, clock plan, floorplan and flow changes) and took its figures from the kit's Liberty and the SRAM's.
It worked the port budgets at the new period, the balance of ``clk_cfg`` with the delay cells banned, hold at ``ff`` with buffers only, OCV on a 5 ns tree, the clock gates, scan shift, the SRAM read paths, power and IR drop, and stopped at three serious faults.
The first three rows below (G1 to G3) are the findings of the review of the speed grade's limits, which were fixed in those limits before the plan.
The figures in the last column come from the whole sign-off of the speed grade (*Speed grade*, ``signoff/lpe_fast.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port budgets scaled with the period (``col_`` 5.36 ns, ``prof_`` 4.73 ns) would let the block and its neighbours both pass while the abutted path fails at the chip top.
     - serious
     - The budgets stay at 5.9 and 5.2 ns, as the limits say.
     - sign-off ``slack`` of ``lpe_fast``: worst ``col_`` input path +2.442 ns and ``prof_`` output path +3.322 ns at ``ss``
   * - G2
     - An AXI budget scaled to 11.82 ns each way gives 1.18 ns of the chip's AXI path away.
     - serious
     - 13.0 ns each way, as the limits say.
     - sign-off ``slack`` of ``lpe_fast``: worst ``s_axil_`` input path +5.538 ns and output path +6.643 ns at ``ss``
   * - G3
     - A placement gate of -0.59 ns predicts about -0.97 ns after routing on the scaled wires, more than a routed ECO recovers.
     - moderate
     - Placed WNS at ``ss`` must be at least 0 on the kit update's wire model before the clock tree.
     - placement record in *Speed grade*: +0.730 ns at ``ss`` with ideal clocks
   * - V1
     - ``clk_cfg`` is balanced to ``clk_core`` by a delay cell at its port, and every delay cell is banned. A script that places a named cell passes the don't-use list, and without the cell ``clk_cfg`` arrives about 0.39 ns early at ``ff``, which leaves each direct ``clk_cfg`` to ``clk_core`` bit about 0.52 ns short of hold.
     - serious
     - The plan's delay cell is the flow's ``clkbuf_4`` (``BALANCE_BUFFER``), which is not banned. The tree step adds as many as the measured difference of mean insertion asks for, 15 in the speed grade.
     - ``make fast_banned_cells`` on every netlist of the flow, ``make fast_clock_report`` (``clk_cfg`` against ``clk_core``), sign-off ``slack`` hold at ``ff``
   * - V2
     - If the flow took the port budgets from the clock pins while sign-off takes them from the port registers' mean insertion, hold repair at ``ff`` would pad every ``col_`` bit by about 2.3 ns and sign-off setup would then fail by about 2 ns.
     - serious
     - None needed. The flow's constraints take the port budgets from the same mean-arrival reference as sign-off from the clock tree on, as at 76.8 MHz.
     - sign-off ``slack`` and ``sdc`` of ``lpe_fast``, with the port figures of G1 and G2
   * - V3
     - The 109.0 mW bound is the 76.8 MHz grade's. Release 1.1 took 94.9 mW, and 10% more edges a second with 10% more cells come close to the bound. The met5 grid is frozen, so IR drop grows with the current.
     - serious
     - None in the plan. Power and IR drop are measured at sign-off on the workload at tt.
     - sign-off ``power`` goal of ``lpe_fast``: 101.5 mW, and ``ir``: 0.036% at worst
   * - V4
     - An ``inv_16`` at the address pin drives 40 um of met3 at 0.044 ns at ``ss``, over the 0.04 ns limit, and any repair buffer between the driver pair and the pin breaks it at once.
     - moderate
     - The ``clkinv_16`` of each driver pair drives the pin from within 40 um, and repair holds the nets from the predriver to the pin, as in release 1.0.
     - ``make fast_check_floorplan`` (driver reach), sign-off ``electrical`` of ``lpe_fast`` at every corner
   * - V5
     - The SRAM read data leaves on the falling edge, so the read path has half of the shorter period, and its figures rest on a typical-only view whose late derate of 1.10 covers process only.
     - moderate
     - None. The figures through the macros are estimates, as sign-off says.
     - sign-off ``slack`` of ``lpe_fast`` (marked as estimates); a probe in *Speed grade* raised the macro's late derate to 1.60 and kept +1.17 ns on the read paths at ``ss``
   * - V6
     - The ``scan_out`` budget of 5.9 ns in functional mode leaves about 4.5 ns inside the block, which a chain ending in the east of the band could miss.
     - moderate
     - None needed if the chains end within reach of the pins.
     - sign-off ``slack`` of ``lpe_fast``: worst ``scan_out`` path +2.015 ns at ``ss``

The cases that held: the outline at 6.098 mm2 with 44.97% utilization at the floorplan, room for hold buffers, the port setup budgets with the sign-off reference, the crossings between the two balanced trees, scan shift at 50 ns, the clock gates' enables, SRAM read hold and the cycle counts, since the RTL is unchanged.

Compact derivative review
-------------------------

The compact derivative of release 1.3 is the speed grade in an outline of at most 4.10 mm2, with spare cells for metal-only fixes.
The first four rows (C1 to C4) are the findings of the review of the compact's limits and work order, which were fixed in those limits and that order before the plan.
A second review then had only the requirements, the limits and the compact plan (floorplan with its channel figures, spare cells, clock plan and flow changes, as first written), took its figures from the kit's Liberty, LEF and GDS, and stopped after two serious faults and ten lesser ones (D1 to D12).
The figures in the last column come from the compact's record (*Compact derivative*) and its sign-off run (``signoff/lpe_compact.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A placement that just meets 0 with ideal clocks comes out of the tree near -0.5 ns, since the speed grade lost 0.66 ns there to the derate on a 4.8 ns insertion.
     - serious
     - Stages before the tree add 0.48 ns of setup uncertainty and a 0.20 ns clock transition, placed WNS must be at least 0, and a second gate asks for WNS at least 0 with propagated clocks after the tree.
     - ``make compact_place_gate`` and ``make compact_tree_gate`` in ``make compact``, which fail on ``tests/cases/slack_gate_*.timing``; figures in *Compact derivative*, Gates
   * - C2
     - A spare flop with its clock, scan enable and scan input tied fails sign-off's ``constrained`` check and the project's scan checks, and one at a chain end leaves ``scan_out`` unknown after reset.
     - serious
     - Spare flops hang on the ungated ``clk_core`` net before the tree, their select on ``scan_en``, and are stitched into the chains but never at an end. Only D and RESET_B are tied.
     - sign-off ``constrained`` and ``clocks`` of ``lpe_compact``, ``make compact_check_floorplan`` (every scan flop on a chain), ``make compact_scan_flush``, ``make compact_spare_check`` (chain ends), ``make compact_reset_check_netlist``
   * - C3
     - The first die-area bar of 4.40 mm2 would have left the channels 145 um together at 2:1, and was kind by about 0.3 mm2.
     - moderate
     - The bar is 4,100,000 um2. Channels are sized from the routes that cross them and the rest goes into band height.
     - sign-off ``goals`` (die area 4,099,652 um2), ``make compact_check_floorplan`` (aspect 2.0 to 2.5, die area, planned channels; fails on ``tests/cases/compact_aspect_off.facts`` and ``compact_area_over.facts``)
   * - C4
     - An ``[[allow]]`` entry for the spare cells would match no finding and fail.
     - minor
     - No entry. The structure checks must pass on the spare cells as they are.
     - sign-off ``structure`` of ``lpe_compact``, passed with 7 of 7 items and no entry for the spares
   * - D1
     - The plan's floorplan (72, 52, 44 um channels, row channel 100.9 um) and the settings that the flow then read (68, 58, 62 and 80 um) disagreed, and the check held the settings.
     - serious
     - One floorplan, derived in the specification from the compact trial's own crossings and held by the check (76, 68, 72 um and an 80 um row channel). Both earlier outlines were built, and each left a channel or the band congested (*Compact derivative*, Floorplan).
     - ``make compact_check_floorplan`` (planned channel widths, fails on ``tests/cases/compact_channels_off.facts``), the floorplan table in *Compact derivative*
   * - D2
     - The speed grade's busiest band cut (1,388 routes at x = 1,250 um) would fill about 103% of a 389 um band's free tracks, and the assigner's loop has little slack for detours.
     - serious
     - Judged at global route on the compact's own layouts. The released layout's busiest cut carried 927 routes, 72% of the band's free tracks, no gcell edge was short of tracks, and its congestion map is kept.
     - trial and final global routes and the congestion map in *Compact derivative*, Floorplan (``scripts/channel_demand.py``, ``scripts/congestion_map.py``)
   * - D3
     - The 0.48 ns allowance is less than the 0.66 ns the speed grade lost, and the skew bound doubles to 0.30 ns.
     - moderate
     - The allowance also models the tree's 0.20 ns edge, and the tree gate catches what is left. Setup repair keeps 0.1 ns in hand at placement and after the tree, and the ECO gives late registers useful skew.
     - gate figures of every compact run in *Compact derivative*, Gates (released layout +0.035 ns placed, +0.185 ns after the tree, sign-off +0.133 ns)
   * - D4
     - The clock-leaf ECO moves clock arrivals after the last hold repair with the scan inputs free, which can take hold from scan links into gated flops.
     - moderate
     - The ECO repairs hold in functional mode after it resizes leaves, and sign-off times hold in both modes at every corner. On the released layout the ECO resized no leaf.
     - sign-off ``slack`` of ``lpe_compact``: hold +0.082 ns at ``ff`` in both modes
   * - D5
     - Every spare flop is on ``clk_core``, so a fix in the ``clk_cfg`` slave must move a spare's clock to a ``clk_cfg`` leaf in metal and leaves it in a ``clk_core`` stretch of its chain without a lockup latch.
     - moderate
     - None in this release. It stands as an open item in the README. The three-lane derivative clocks the spare flop of every island within 130 um of a ``clk_cfg`` register from ``clk_cfg``, stitched into a ``clk_cfg`` stretch or behind a lockup latch (*Three-lane spare cells*).
     - not covered in the compact; ``make lane3_spare_check`` and ``lane3_check_floorplan`` on the three-lane trial's placement (13 of 88 flops on ``clk_cfg``)
   * - D6
     - The figures that the plan relies on (tree depth and insertion at both skew bounds) had no run record.
     - moderate
     - *Compact derivative* records every run with its figures.
     - *Compact derivative*, Clock tree and Gates
   * - D7
     - Islands above the band add a clock, a scan enable and two scan links each to the channels.
     - minor
     - The channel crossings were counted again on the compact's own routed layout, islands included.
     - channel table in *Compact derivative*
   * - D8
     - Settings comment and specification gave different tree figures.
     - minor
     - One set of figures, each naming its run.
     - *Compact derivative*, Clock tree and Gates
   * - D9
     - The plan's count of islands was garbled.
     - minor
     - The specification gives the count from the share and the distance.
     - ``make compact_spare_check`` (share and distance)
   * - D10
     - The hold share was checked only after the ECO.
     - minor
     - ``make compact_hold_share`` reads the layouts before and after the ECO.
     - ``make compact_hold_share``
   * - D11
     - The sign-off configuration took the SRAM's run-time LEF from the 76.8 MHz grade's build.
     - minor
     - It takes the compact's own copy.
     - ``signoff/lpe_compact.toml``
   * - D12
     - The first FIRM placement of the islands put the tie cell against its neighbours, against the placement padding of ``conb_1``, and the ECO had no timing repair after resizing leaves.
     - minor
     - The tie cell keeps a free site either side, and the ECO repairs slew, setup and hold after the resize.
     - detailed placement's placement check in ``make compact``, ``compact/eco.tcl``

The cases that held: the die area and its rounding, the floorplan arithmetic, the island's size and the tie cell's drive, ``npc.2`` beside ``conb_1`` with its padding, metal-only use of the spare gates, scan stitching and the flush, the clock slew aim against 150 ps at tt, hold at ``ff`` with the 0.30 ns skew bound, power with the spare flops' clocks, IR drop, the ports and pins, and the SRAM read paths.

Metal ECO review
----------------

The metal ECO of release 1.4 adds ``PREDICT`` and nominal prediction to the compact's finished layout in spare cells and metal.
The first four rows (M1 to M4) are the findings of the review of the ECO's work order, which were fixed in that order before the plan.
A second review then had only the requirements, the change and the ECO plan (the nodes and the change list, the apply and routing step, the wiring comparison, the checks and the sign-off configuration, as first written), read the finished netlists, and stopped after two serious faults and six lesser ones (E1 to E8).
The figures in the last column come from the ECO's record (*Metal ECO*) and its sign-off run (``signoff/lpe_metal.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Clearing the mode inside a frame loses the lines for good, since ``d[j]`` then holds the whole offset from ``LINE_ROW[j]`` and the stored row already contains it.
     - serious
     - A frame takes the bit at its accepted ``frame_start`` column, in a second spare flop, and keeps it.
     - ECO bench runs ``switch`` and ``jump``, probes ``frame_every_column``, ``frame_without_accept`` and ``select_late``, sign-off ``equiv`` and ``rtl`` of ``lpe_metal``
   * - M2
     - The locked bench's random runs write random data to free words anywhere in 0x01C to 0x03C and 0x080 to 0x7FC, so a guessed address could turn the mode on mid-run.
     - serious
     - The model is patched with the RTL, and the address (0x404) is chosen from a logged run of all locked runs in both simulators.
     - ``make metal_address_log`` (24 runs, 0x404 untouched; fails on ``tests/cases/address_log_hit``), ``make metal_test`` (24 of 24 on the patched RTL and model)
   * - M3
     - Freezing met4 and via3 cannot pass, since every net whose pins change is rerouted whole and antenna repair adds diodes, which are cells.
     - serious
     - Only met5 and via4 are held, ``placement`` and ``base_layers`` prove the change metal-only, and no diode is inserted.
     - sign-off ``frozen`` (cells added, removed, resized and moved 0), ``antenna``, ``make metal_wires`` (masks changed layer by layer, met5 and via4 unchanged)
   * - M4
     - "Writes answer OKAY" contradicted the strobe rule, under which a partial-strobe write is rejected on the ``clk_cfg`` side.
     - serious
     - Full-word accesses to ``PREDICT`` answer OKAY, and a partial-strobe write answers SLVERR and writes nothing.
     - ECO bench run ``registers`` (five partial strobes), probes ``strobe_response`` and ``strobe_write``
   * - E1
     - The bench could not tell a frame copy loaded at accept from one loaded at beat 0. A stray ``frame_start`` beat 0 without its beat 1 inside a nominal frame, after software clears the bit, would drop the copy mid-frame, and every run passed on that fault.
     - serious
     - The bench drives four kinds of broken ``frame_start`` column around ``PREDICT`` writes, in tracking and nominal frames, and the fault is a probe of its own.
     - ECO bench run ``stray`` and the broken-column random run, probe ``frame_at_beat0`` (fails the bench)
   * - E2
     - A ``LINE_ROW`` write inside a nominal frame moves every prediction of the line by the size of the write, the same double count that M1 avoids.
     - serious
     - A copy of ``LINE_ROW`` per frame needs 88 flops, more than the spares give, so the interface states that in nominal prediction ``LINE_ROW`` is written only between frames or with run at 0.
     - *Yaroslavl-LPE interface*, Where requests meet, and *Nominal prediction*; ECO bench run ``line_row`` (line 2 lost to the frame's end after a 60-row move, found again in the next frame)
   * - E3
     - The apply step compared only PLACED instances, while every spare is FIXED, and never failed on negative slack. The wiring comparison never failed on a listed net left unwired, and read only layer and width of the special nets.
     - lesser
     - Every instance is compared with its cell, place, orientation and status, the step fails on negative slack or a broken limit, and the comparison reads the special nets' coordinates and fails on an unwired listed net.
     - ``make test_metal_checks`` (``tests/cases/metal_list_wrong_net.tsv``, ``tests/cases/wires``)
   * - E4
     - The plan said that an antenna violation stops the step, but the global router mended two by layer jumps.
     - lesser
     - The specification says so. Jumps are wires, and no cell was added.
     - sign-off ``antenna`` and ``frozen`` (``base_layers``) of ``lpe_metal``
   * - E5
     - The frame copy's enable loaded ``first_frame_start`` on its own Q net, which lies on the flow's worst path, and the flow's setup fell from 0.022 to 0.013 ns.
     - lesser
     - The enable takes the copy of ``first_frame_start`` behind ``rebuffer18568``, with 7 ns to spare.
     - ``build/metal/reports/metal_apply.txt`` (0.022 ns before and after), sign-off ``slack`` of ``lpe_metal``
   * - E6
     - The fix also changes li1 and mcon, where the router reaches the spare pins, not only the metals.
     - lesser
     - The record lists every mask that changes.
     - ``make metal_wires``, *Metal ECO*
   * - E7
     - While the model follows both values of a ``PREDICT`` write that meets a frame start, it accepts each beat from either side, and its random seeds were chosen to include such meetings.
     - lesser
     - In release 1.4, seeds 1 to 1,000 of the random test passed, and 999 of 1,000 with broken columns (seed 679 a false model fault). Since 089d91c the model follows every possible history of the frames' values, forks at a frame start that meets a write, rules out a history that a beat does not fit and faults when a frame changes side. Seeds 1 to 1,000 pass with and without broken columns at both lane counts.
     - ECO bench run ``meet``, probes ``frame_toggle``, ``frame_reload_next`` and ``frame_reload_tracking``, the seed sweeps in *Three-lane bench and model*
   * - E8
     - Outside the ECO, 25 of 3,995 further seeds of the locked bench's random test fail on a ``COUNT`` read whose drops and beats the model's history lacks, on release 1.3's RTL and model too.
     - lesser
     - Left open in release 1.4. The interface was silent on the order of the two counters' steps, so it now states the design's cycles (*Yaroslavl-LPE interface*, Registers), and since 43eab4d the model takes each step at that cycle. The 16 seeds of 6 to 3,000 that failed pass, and seeds 1 to 10,000 pass in both simulators at both lane counts.
     - ``make bench_compare`` (31 ``COUNT`` reads of the twelve runs differ, each listed), the seed sweeps in *Three-lane bench and model*

The cases that held: the decode, the write enable, the read bit and the response error against the RTL for every address and command kind, ``net19028`` as accept, both reset nets through the test-mode mux, the spare flops' clocks, scan enables and chain positions, hold on the new nets (0.20 ns at least, on a scan link), paths through accept (2.5 ns to spare), routing with 0 violations, and the frame rule when run is cleared, when a ``frame_start`` column is dropped and for one-column frames.

Three-lane derivative review
----------------------------

The three-lane derivative is the speed grade's RTL with the metal ECO's patch at ``LANES = 3``, at 76.8 MHz, in a smaller outline with seven macros (*Three-lane derivative* in the specification).
Its first part extends the bench and the reference model to three lanes and lays out a trial to global route.
The first five rows (T1 to T5) are the findings of the review of its work order, which were fixed in that order before the work.
A second review then had only the requirements, the three-lane sections of the specification, the changes of the bench and the model, and the trial's floorplan.
It hunted faults in pacing and drops, beats in flight at a reset or a ``CTRL.run`` change, table writes against three copies, the join and packer with three slots, latency, and scan with seven macros and ``clk_cfg`` spare flops, and found three serious faults and five lesser ones (L1 to L8).
The figures in the last column come from the bench's record (*Three-lane bench and model*) and the trial's (*Three-lane trial layout*).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Three-lane runs on the released RTL would never take a fix found at three lanes, so the three-lane ``make test`` could not pass after the first one. The released RTL also lacks the power ECO's port gates and ``PREDICT``, so it tests a build that nobody makes.
     - serious
     - Three-lane runs use the derivative's copy, made by make from the speed grade's RTL, ``eco/metal/rtl.patch`` and ``lane3/rtl.patch``. Four-lane runs use each released configuration's RTL.
     - ``make lane3_test`` and ``make lane3_metal_bench`` on ``build/lane3/rtl``, run by ``make test`` and ``make metal_bench``
   * - T2
     - The E8 fix changes a four-lane check, and a comparison of stimulus and profile beats alone would pass a ``COUNT`` check loosened to take drops and beats from different history entries.
     - serious
     - The comparison with 7d03e32 also holds every register-read expectation with the set of values it accepts. Only the listed E8 reads may differ, and a ``COUNT`` read must match one history entry.
     - ``make bench_compare bench_compare_simulator`` (31 listed reads), ``make bench_compare_cases`` (changed profile line, loosened ``COUNT`` check)
   * - T3
     - Unlocking the bench in the same work that may fix the RTL lets the author of the RTL write its bench, and leaves the released configurations' lock without ``tb/``.
     - serious
     - The bench stays locked. Its three-lane changes hold no RTL change (commits 1211a9d to 938f5b4 touch ``tb/``, ``model/`` and their scripts only), and the lock now holds the bench as extended. No released figure is recorded again.
     - ``signoff lock`` and the ``lock`` item of every function sign-off in CI, against the lock that holds the bench extended to three lanes
   * - T4
     - A function sign-off of a synthesis cannot pass, because gate simulation needs the final netlist and the goals need power from a layout, and CI had no room for it.
     - serious
     - CI runs ``--only design,bench`` at three lanes, and bench, coverage and mutants run outside CI with the figures read from the report. Gate simulation and the goals wait for part 2.
     - ``.ci/run``, *Three-lane bench and model*
   * - T5
     - The cell figure of 74,000 came from 37,216 cells at three lanes before the power ECO's gates and the metal ECO's logic.
     - serious for the limit's meaning
     - ``cells`` is 80,000, twice the 40,000 estimated at three lanes with that logic.
     - ``signoff/lpe_3lane.limits.toml``; 39,447 cells at synthesis in *Three-lane trial layout*
   * - L1
     - The bench judges a ``COUNT`` or ``FRAMES`` read against every history entry from 12 cycles before its handshake (``STATUS_LAG``), so RTL mutants that step ``COUNT.beats`` one cycle early or late pass all twelve runs at either lane count.
     - serious
     - Open. A probe of 92 reads at four lanes found the response 6 cycles after the handshake and the sample at about its second cycle, so a window from handshake to response alone still accepts a counter moved by one cycle, and can never catch ``FRAMES`` one cycle late. The fix needs a directed run that steps the read across each counter's step and requires ``COUNT.drops``, ``COUNT.beats`` and ``FRAMES`` to imply one read delay from their stated cycles, with a drops step and a beats step in the same cycle so that the model's pairing catches the ``COUNT`` mutants.
     - open, listed in the README and in *Three-lane bench and model*
   * - L2
     - ``eco/metal/change_list.py`` picks a spare flop by island and distance without reading its clock. On the trial layout 13 of 88 island flops are on ``clk_cfg``, and 9 of the 25 ``clk_core`` registers of ``u_cfg`` have a ``clk_cfg`` flop as their nearest pick, so a metal fix would cross clocks unseen.
     - serious
     - Open. The change list must read each flop's clock through the tree, take a flop of the node's clock only, and the apply step must check it. No metal ECO of the derivative is made before then.
     - open, listed in the README
   * - L3
     - At the review, main did not yet hold the bench's three-lane model and the ECO bench's ``meet`` model, so its three-lane runs failed.
     - serious
     - The bench, ECO bench and trial work were merged before any three-lane figure was taken.
     - ``make test`` and ``make metal_bench`` at both lane counts
   * - L4
     - The ECO bench's ``meet`` run, which alone tells the frames of a ``PREDICT`` write apart, was not among sign-off's runs.
     - lesser
     - ``signoff/lpe_metal.toml`` and ``signoff/lpe_3lane.toml`` list ``meet``, with the random seeds joined into one run so that the extra bench keeps twelve runs.
     - sign-off ``bench`` of both configurations
   * - L5
     - The join's ``labels_follow_columns`` assertion is not safe across a core reset that cuts a column in flight.
     - lesser
     - Closed in release 1.5 and the three-lane derivative by C5. The three-lane bench holds each core reset for at least the specification's two ``clk_cfg`` cycles in test mode, and the four-lane bench keeps its pulses of one or two cycles.
     - runs ``core_reset``, ``resets`` at both lane counts
   * - L6
     - At three lanes, resets, ``CTRL.run`` changes and blocked table writes are each reached by one run, so a mutant there is caught once.
     - lesser
     - Listed for part 2, where the bench is locked.
     - sign-off ``mutants`` of ``lpe_3lane``
   * - L7
     - ``make lane3_spare_check`` measures the islands' distance from every cell, not each ``clk_cfg`` register's distance to the nearest ``clk_cfg`` flop (111.7 um at worst on the trial's placement, against the 130 um stated).
     - lesser
     - Listed. The figure comes from the trial's placement.
     - *Three-lane trial layout*
   * - L8
     - The shift mode's timing of chains that change clock, through their ``clk_cfg`` stretch or lockup latch, is not yet checked.
     - lesser
     - Listed for part 2, with the derivative's routed layout. The scan flush passed on the trial's netlist.
     - the scan flush on the trial's netlist

Reset crossing review
---------------------

Release 1.5 changes how the core and link resets are asserted (*Clocks, resets and modes* in the specification).
The review had release 1.4's RTL and the specification, and worked reset assertions that fall between two ``clk_core`` edges through the configuration unit, the calibration wrappers and the datapath.
It found three serious faults (C1 to C3), all with one cause: a reset asserted at once reached, through logic, registers of the other reset and the SRAM pins between two clock edges, each of which could then capture the change on its own.
The mend was then worked through the locked bench and the layout, which gave C4 to C9.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A core reset falls tens of ps before the edge that ends a cycle in which a COEF write waits for a lane read of its word. The lane's read select clears at once, so ``perform`` rises inside the setup window, and ``acknowledge``, ``command_held`` and each copy's ``csb0`` can each see it or not. The write can be answered OKAY with a copy that kept the old word.
     - serious
     - ``u_core_reset`` asserts at the second ``clk_core`` edge after the pin, through two more stages behind its synchronizer, so no register on the core reset changes between edges.
     - ``make crossing_check`` scenarios a and b, ``make test_crossing_check`` (release 1.4's RTL fails both)
   * - C2
     - A configuration reset falls just before the edge that ends a cycle in which a COEF write is performed. ``command_held`` clears at once, and the macro can sample the write while ``port0_closing`` samples none, so the write is left open on port 0 and meets every later lane read of the word.
     - serious
     - ``u_link_reset`` asserts at a ``clk_core`` edge in the same way, and the slave's request clears at ``clk_cfg`` edges while the link reset is asserted, so the core never sees a request made by the reset.
     - ``make crossing_check`` scenario c
   * - C3
     - The asynchronous clear of ``run``, THRESH, GATE, LINE_ROW, XMAP and PREDICT reaches the input stage, the assigner and the packer between edges, so a column in flight can take half the old and half the new value.
     - serious
     - As C2. The specification now says that the columns in flight may use each register's value from before or after a configuration reset.
     - ``make crossing_check`` scenario d, run ``cfg_reset``
   * - C4
     - With the core reset asserted two edges late, a COUNT read handshaken 1 ns before the core reset was performed at the second edge, before the counters cleared, and read the count from before the reset, which the locked bench fails.
     - serious
     - A command is performed at the third ``clk_core`` edge after its handshake at the earliest, by which time ``core_up`` has seen a core reset that fell in the cycle after the handshake. The answer cycles that follow from this are in the interface (*Yaroslavl-LPE interface*, *AXI4-Lite slave*).
     - run ``core_reset`` (COUNT read across a core reset), run ``axi``
   * - C5
     - The synchronizer stages of the reset no longer clear at power-up until two clock edges have passed, so the assertions' ``disable iff`` saw an unknown reset and fired, and the join's ``labels_follow_columns`` fired at the release edge of a one-cycle reset, which now clears the beats of the two edges before it.
     - lesser
     - The assertions wait for a known reset, and ``labels_follow_columns`` holds only with the reset released at the edge and the two before it. Finding L5 is thus closed for release 1.5 and the three-lane derivative.
     - ``make crossing_test`` in both simulators at both lane counts
   * - C6
     - The reset pins fed the first stage's data input when that stage had no asynchronous clear, which left two endpoints unconstrained, and scan stitching took each reset synchronizer as one chain of stages.
     - lesser
     - The pin still clears the first two stages at once and the two new stages sample the second, so the pins reach only clear pins. The scan settings of release 1.5 and the three-lane derivative name each pair of stages as a synchronizer of its own.
     - the flow's check of unconstrained endpoints, sign-off ``constrained`` and ``crossings``
   * - C7
     - An assertion at a clock edge is worth nothing if the clear then takes the cycle to arrive. The timer checks the reset tree at its release (recovery) alone, since it does not time through clear pins. Timed through them on the first layout, the link reset's clear of XMAP, LINE_ROW and GATE reached the assigner 4.95 ns after the next edge, and the core reset's set of a lane's read select reached the configuration unit's write block and the COEF port 3.27 ns after it.
     - serious
     - The link domain clears through its data inputs at the next edge, and each lane's read select is set through its data input, so neither crossing runs through a clear pin and sign-off's setup and hold checks time both. ``make compact_reset_timing`` times what is left through the clear pins.
     - ``make compact_reset_timing`` (link registers +1.774 ns at ss and +1.469 ns at ff, no clear path to port 0 of the calibration macros), ``make test_compact_reset_timing``
   * - C8
     - The core reset's clear still reaches the prediction macros' pins (2.03 ns after the next edge at ss) and the clock gate enables (1.50 ns after it) through clear pins.
     - lesser
     - Listed. The prediction words are written again before a frame uses them after a core reset, and each gate's enable is held high through the reset by the synchronizer's own output, which reaches it as a timed path. The check reports both figures without holding them.
     - ``make compact_reset_timing`` (reported lines)
   * - C9
     - The link domain's synchronous clear and the lane read selects changed the netlist enough that the compact derivative's placement missed its gate (-0.032 ns on the assigner's loop). Routed anyway as a probe, the layout signed off its slack at +0.062 ns, and a setup margin of 0.20 ns at placement gave -0.136 ns.
     - lesser
     - Synthesis is held to the tree's derate allowance that the placement stages add, so the loop is mapped for the period that placement demands (45,042 cells at synthesis). The placement gate then read +0.424 ns.
     - ``make compact_place_gate``, *Release 1.5*

Notes
-----

- S2 is fixed at its cause, the stale correction.
  Stored rows are not forced into strictly ascending order, so two lines within eight rows of each other can still tie in the memory, and the tie goes to the lower line.
- S1 changes what a configuration reset alone does: the engine stops at the next column until software sets run again.
