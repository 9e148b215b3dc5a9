Design review
=============

The plan was reviewed twice against the requirements, each time by reading it and working concrete cases through it.
Each row gives the failing case, its severity, the fix taken into the specification, and the testbench run or flow check that covers it.
Runs are named by their plusargs (``+test=NAME``) and flow checks by their make target.

First review
------------

===== ======================================== ========== ================================================ =============================
id    failing case                             severity   fix                                              covered by
===== ======================================== ========== ================================================ =============================
R1    A configuration reset alone clears the   serious    Registers and the core end of the handshake are  ``resets``, ``first_access``
      request toggle, and the core writes                 reset by ``rst_cfg_n`` only; the slave's
      word 0 with no access; a core reset                 request registers clear synchronously; commands
      during a write loses it while the slave             wait while the core is in reset
      still answers OKAY
R2    With the lane's clock gated, its held    serious    Port 1 is enabled only for valid points, and a   ``coefficients``
      read address 0 blocks a write to word 0             write compares only with valid reads
      for ever
R3    Flat or saturated samples give 255/256;  serious    Peak at least both neighbours to qualify,        ``fit_cases``
      (200, 100, 60) passes and wraps; a zero             samples taken as at least 1, zero denominator
      sample has no logarithm                             gives 0, clamp to half a row
R4    Nearest-line labels pushed up after a    serious    Gate, nearest keeps the line, a label that does  ``assign_cases``
      double peak shift every line above it               not rise is dropped, nothing moves
R5    Macro pin faces on the core edge         serious    Orientation by column, 40 um margins             ``make check_floorplan``
R6    SRAM address slew 0.04 ns and dout load  serious    ``inv_16`` driver within 40 um of each address   sign-off ``electrical``
      27.6 fF                                             pin, wmask tied, one load on each dout pin       (open until routing)
R7    Short frames read stale rows             moderate   Forwarding by column index from the assigner,    ``short_frames``
                                                          the write-back stage and the write buffer
R8    A prediction of -5 is stored as row      moderate   Predictions clamped to 0 to 2,047 before         ``assign_cases``
      2,040                                               matching and before write-back
R9    Latency counted from the first beat      moderate   Schedule of both beats and both lane counts;     ``workload``, ``fit_cases``
      only                                                the join waits for every slot
R10   45% against an outline of about 2:1      moderate   Utilization over the standard-cell region,       ``make check_floorplan``
                                                          measured by a project script
R11   Three lanes against the locked goal of   moderate   Cells counted for both lane counts at the        runs record of the first
      2,048 cycles a frame                                first synthesis                                  synthesis
===== ======================================== ========== ================================================ =============================

Second review
-------------

===== ======================================== ========== ================================================ =============================
id    failing case                             severity   fix                                              covered by
===== ======================================== ========== ================================================ =============================
S1    Both resets end while the imager         serious    ``CTRL.run``, 0 after a configuration reset; the ``start_up``
      streams; the first frame stores rows                engine drops beats until run is set, and
      from reset values of ``LINE_ROW``, and              ``frame_ok`` is cleared while run is 0, so the
      later writes of ``LINE_ROW`` are never              nominal rows are used until a complete frame
      read                                                has been processed after the start
S2    A missing line's stored row stands       serious    A missing line takes the correction of the       ``moving_surface``
      still while the surface moves, ties with            nearest found line, so its stored row moves
      the next line's row and captures its                with the surface
      peaks
S3    A reset of one end of the toggle         serious    Nothing on the handshake is reset by the core    ``resets``
      handshake fakes a response or a write               reset; the slave's request registers clear
                                                          synchronously while the core end is held in
                                                          reset, so the core never sees a changed request
S4    Skew between the two clock pins has no   moderate   The chip holds the skew within 0.15 ns, and the  sign-off ``slack`` in func at
      figure, and the constraints treat the               constraints add it to the setup and hold         every corner
      edges as aligned                                    uncertainty between the two clocks
===== ======================================== ========== ================================================ =============================

Notes
-----

- S2 settles the case at its cause, the stale correction.
  Stored rows are not forced into strictly ascending order, so two lines that lie within eight rows of each other can still tie in the memory, and the tie goes to the lower line.
- S1 changes what a configuration reset alone does: the engine stops at the next column until software sets run again.
