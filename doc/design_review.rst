Design review
=============

The plan was reviewed twice against the requirements, each time by reading it and working concrete cases through it, and the changed floorplan of the outline at 2:1 was reviewed a third time.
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

Notes
-----

- S2 is fixed at its cause, the stale correction.
  Stored rows are not forced into strictly ascending order, so two lines within eight rows of each other can still tie in the memory, and the tie goes to the lower line.
- S1 changes what a configuration reset alone does: the engine stops at the next column until software sets run again.
