Design review
=============

The plan was reviewed twice against the requirements, each time by reading it and working concrete cases through it.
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
     - An ``inv_16`` within 40 um of each address pin with a ``buf_8`` beside it, wmask tied, one buffer beside each used read-data pin.
     - ``make check_floorplan`` (driver distance) and sign-off ``electrical``: the read-data loads pass at every corner, and the address slew passes at tt and ff but reads up to 0.052 ns at ss, which stays open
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
     - Utilization over the standard-cell region, measured by a project script beside sign-off's figure.
     - ``make check_floorplan``; the outline is 2.41:1 and stands in the pending list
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

Notes
-----

- S2 is fixed at its cause, the stale correction.
  Stored rows are not forced into strictly ascending order, so two lines within eight rows of each other can still tie in the memory, and the tie goes to the lower line.
- S1 changes what a configuration reset alone does: the engine stops at the next column until software sets run again.
