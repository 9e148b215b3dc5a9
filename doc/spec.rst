Yaroslavl-LPE specification
===========================

Yaroslavl-LPE is the multi-line laser profile engine of the triangulation sensor.
The sensor projects eight laser sheets, and the 1,024-column imager sends up to eight peak candidates for each column.
The engine labels each candidate with the laser line that made it, refines its row to a fraction of a pixel, converts row and column into range ``z`` and lateral position ``x``, and sends one profile of eight points for each column.
It is one flat hardened level, ``lpe``, whose top module is ``lpe_top``, on sky130 hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

The engine runs on ``clk_core`` at 76.8 MHz (13.02 ns) and takes one column every two cycles, which is 2,048 cycles and 37.5 kHz for a full frame.
The configuration port is AXI4-Lite on ``clk_cfg`` at 38.4 MHz.
The 84.48 MHz speed grade of release 1.2 runs the same RTL at 11.837 ns, which is 41.25 kHz for a full frame, with ``clk_cfg`` at 42.24 MHz.
It keeps the cycle counts, the outline and the pins of release 1.1.
The compact derivative of release 1.3 is the speed grade in an outline of 4.10 mm2 with spare cells (*Compact derivative*).
Release 1.4 adds the ``PREDICT`` register and nominal prediction to the compact derivative as a metal ECO (*Nominal prediction*).
Ports and registers are listed in the interface document, *Yaroslavl-LPE interface*.

Normal operation
----------------

Software loads the calibration table, the line map and the thresholds, then sets ``CTRL.run``.
The engine starts at the next column that carries ``frame_start``.
For every accepted column it sends two profile beats, 19 and 20 cycles after the column's first beat at four lanes.
Until one complete frame (columns 0 to 1,023 in order) has been processed, the line assigner predicts each line at its nominal row ``LINE_ROW[j]``.
From then on it predicts from the rows that it stored for the same column in the previous frame.

Units
-----

=============== ============== ========================================================================
unit            module         work per column
=============== ============== ========================================================================
input stage     ``lpe_input``  registers both beats at the pins, checks the beat sequence, qualifies
                               each candidate
line assigner   ``lpe_assign`` reads 8 stored rows, matches candidates to lines in a two-cycle loop,
                               writes 8 rows back
fit lanes       ``lpe_fit``    log of three samples, Gaussian subpixel offset through a pipelined
                               restoring divider, one candidate a cycle
join            ``lpe_join``   routes each fit result to its assigned line
calibration     ``lpe_cal``    reads the coefficients of {line, segment}, computes ``z`` and ``x``
packer          ``lpe_pack``   builds the two profile beats, registers them at the pins
configuration   ``lpe_cfg``    AXI4-Lite slave on ``clk_cfg``, command handshake into ``clk_core``,
                               registers and table access
=============== ============== ========================================================================

``LANES`` (3 or 4, default 4) is a parameter of ``lpe_top``.
There are ``LANES`` fit lanes and ``LANES`` calibration lanes, and each lane serves ``SLOTS = ceil(8 / LANES)`` candidates or lines a column, one a cycle.
Slot ``s`` of lane ``k`` holds candidate ``LANES*s + k`` in the fit and line ``LANES*s + k`` in the calibration.
At four lanes a column can follow every two cycles.
At three lanes a column needs three cycles, and the imager's readout and the profile rate slow to 25 kHz.

Beat layouts
------------

Both streams are valid-only.
The engine never stalls the front end, and the formatter never stalls the engine.

Column beat (``col_data``, 160 bits):

============== ============== ===========================================================
bits           field          meaning
============== ============== ===========================================================
159            frame_start    1 on both beats of column 0 of a frame
158            beat           0 for candidates 0 to 3, 1 for candidates 4 to 7
157:148        column         column index 0 to 1,023
147:144        reserved       ignored
36k+35         valid          candidate ``4*beat + k`` is present (k = 0 to 3)
36k+34:36k+24  row            integer row of the peak sample, 0 to 2,047
36k+23:36k+16  sample_minus   sample at row - 1, 0 to 255
36k+15:36k+8   sample_peak    sample at row
36k+7:36k      sample_plus    sample at row + 1
============== ============== ===========================================================

Profile beat (``prof_data``, 176 bits):

=============== ============ ===========================================================
bits            field        meaning
=============== ============ ===========================================================
175             frame_start  copied from the column
174             beat         0 for lines 0 to 3, 1 for lines 4 to 7
173:164         column       copied from the column
41k+40          valid        line ``4*beat + k`` was found in this column
41k+39:41k+24   z            range, unsigned 16 bits
41k+23:41k+8    x            lateral position, unsigned 16 bits
41k+7:41k       peak         sample_peak of the candidate
=============== ============ ===========================================================

A point whose line was not found is all zeros.

Column sequence
---------------

A column is two beats on consecutive cycles, beat 0 first, with equal ``frame_start`` and ``column`` fields.
Idle cycles may fall between columns.
At four lanes beat 0 of the next column may follow beat 1 directly.
At three lanes at least one idle cycle must follow each column.

The input stage drops a beat, and counts it in ``COUNT.beats``, in each of these cases:

- a beat 1 that does not directly follow a beat 0 of the same column (both beats of that column are then dropped);
- a beat 0 that is not followed by its beat 1 in the next cycle;
- at three lanes, a beat 0 that arrives less than three cycles after the previous accepted beat 0 (with its beat 1);
- a column whose ``frame_start`` is 1 and whose index is not 0, or whose ``frame_start`` is 0 and whose index is not one above the last accepted column of the running frame.

A beat that arrives while ``CTRL.run`` is 0, or while the engine waits for the first ``frame_start`` after run changed from 0 to 1 or after a core reset, is dropped without being counted.
A dropped beat is therefore counted only when run is 1 and the engine is active as it arrives, whichever rule drops it.
A column dropped by the index or spacing rule counts its two beats, but a beat 1 that arrives after a write of run = 0 has been performed is not counted, even when its beat 0 was.
While run is 0, ``STATUS.active`` and ``frame_ok`` are held clear, and a column whose beat 0 saw run at 1 still completes.
Only accepted columns reach the assigner and give profile beats.

Qualification
-------------

Candidate ``i`` of an accepted column is qualified when all of these hold:

- its valid bit is 1;
- ``sample_peak >= THRESH.level``;
- ``sample_peak >= sample_minus`` and ``sample_peak >= sample_plus``;
- its row is above the row of every qualified candidate ``k < i`` of the same column.

Because candidates arrive in ascending row order, the last condition only drops out-of-order or repeated candidates.
Unqualified candidates take no part in the assignment and are not counted as drops.

Line assignment
---------------

The assigner keeps, for each line ``j``, a base row ``B[j]`` and a correction ``d[j]`` (signed, 12 bits).
For the column being assigned:

- ``B[j]`` is ``8 * s[c][j]``, where ``s[c][j]`` is the coarse row stored for this column and line by the previous column with the same index, once a complete frame has been processed since the core reset and since run last changed from 0 to 1.
  A write of 1 while run is already 1 changes nothing.
  Before that, and in every column of a frame that runs in nominal prediction, ``B[j] = LINE_ROW[j]``.
- ``d[j]`` is 0 on a column that carries ``frame_start``, and otherwise the value that the previous column left.
- The prediction is ``P[j] = clamp(B[j] + d[j], 0, 2047)``.

Matching, for the qualified candidates ``i`` with row ``r[i]``:

1. Each candidate takes the line ``m[i]`` with the smallest ``|r[i] - P[j]|``, the lowest ``j`` on a tie, and keeps it only if that distance is at most ``GATE.rows``.
2. Where several candidates took one line, the one with the smallest distance wins it, the lowest ``i`` on a tie. The others are dropped.
3. A winner ``i`` is kept only if ``m[i]`` is above ``m[k]`` for every winner ``k < i``. This is a prefix maximum over the winners, and it equals the rule "above the line of the last kept candidate below it", because a dropped winner never raises the maximum.
4. Line ``j`` is found when a kept candidate has ``m[i] = j``. Its assigned row is ``R[j] = r[i]``.

Every qualified candidate that is not kept adds one to ``COUNT.drops``.
No candidate is moved to another line, so a double peak or a missing line never shifts the labels of the other lines.

Correction update, after the column:

- A found line: ``d[j] = R[j] - B[j]``.
- A missing line, when some line was found: ``d[j]`` takes the new ``d[k]`` of the found line ``k`` nearest in index (the lower ``k`` on a tie).
- No line found: every ``d[j]`` keeps its value.

Write-back, after the column: ``w[j] = clamp(B[j] + d[j], 0, 2047)`` with the new ``d[j]``, and the stored coarse row is ``s[c][j] = w[j] >> 3``.
A found line so stores its own row, and a missing line stores its base row moved by the change of its nearest found line.
The memory words are therefore always valid, and a missing line follows the surface instead of standing still at an old row.

The loop from one column's corrections to the next column's predictions closes in two cycles with one register inside.
All 64 distances are computed at once, and the corrections fan back to every comparator.

Frame state
-----------

``frame_ok`` records that a complete frame has been processed.
It is cleared by a core reset and while ``CTRL.run`` is 0.
It is set when column 1,023 of a frame that began at column 0 is accepted with every column in between accepted.
Since the index rule accepts a column only after its predecessor, every accepted column 1,023 ends a complete frame.
The first column accepted after that takes its base rows from the memory, and so does every later one until ``frame_ok`` is cleared, except in frames that run in nominal prediction.
``FRAMES.count`` counts such complete frames.

Nominal prediction
~~~~~~~~~~~~~~~~~~

Tracking from the stored rows follows a surface that moves by less than ``GATE.rows`` from one frame to the next.
For a scene that jumps further, software can set ``PREDICT.nominal``, and the assigner then predicts every line from its nominal row in each frame, as it does before the first complete frame.

A frame takes the value of ``nominal`` that holds at its accepted ``frame_start`` column and keeps it to its last column.
A write to ``PREDICT`` therefore takes effect at the first frame that starts after its write response, and a frame that has started never changes mode.
A frame whose ``frame_start`` column is in flight during the write may take the old or the new value.
While a frame runs with ``nominal`` at 1, every accepted column of it takes ``B[j] = LINE_ROW[j]``.

Matching, corrections, write-back, ``frame_ok``, STATUS, COUNT and FRAMES are the same in both modes.
A frame in nominal prediction still writes its rows back and still completes, so ``frame_ok`` stays set, and tracking resumes from the stored rows at the first frame that starts after software clears ``nominal``.
The base rows' source must not change inside a frame because ``d[j]`` is cleared only at a frame start.
In nominal prediction ``d[j]`` holds the line's whole offset from ``LINE_ROW[j]``, which a stored row already contains, so a switch to the stored rows inside a frame would count the offset twice.

For the same reason, while frames run in nominal prediction, software must write ``LINE_ROW`` only between frames or while ``CTRL.run`` is 0.
A write inside a nominal frame moves every later prediction of its line by the size of the write, because ``d[j]`` still holds the offset from the old value.
A line moved by more than ``GATE.rows`` is lost, and since a missing line takes the correction of its nearest found line, it normally stays lost to the end of the frame and is found again from the next ``frame_start``.
The frame does not take its own copy of ``LINE_ROW`` because the 88 flops needed are more than the spare cells provide.

With ``nominal`` at 0 the assigner works as in release 1.3.

Prediction memory
-----------------

``u_pmem0`` to ``u_pmem3`` hold the stored coarse rows, 8 bits a line, on port 0 only.
Column ``c`` lies at address ``c >> 1`` of the pair ``p = c & 1``, lines 0 to 3 in ``u_pmem(2p)`` and lines 4 to 7 in ``u_pmem(2p+1)``, line ``j`` in bits ``8*(j mod 4) + 7`` to ``8*(j mod 4)``.
Port 1 of each prediction macro is tied inactive.

A column's read is issued in the cycle after its beat 0, and its rows are written once its assignment ends.
The input stage issues the read for every beat 0 that arrives while run is set and the beat carries ``frame_start`` or the engine is active, before the beat sequence and index are checked, so a beat 0 that is later dropped still takes the port for one cycle.
Reads go first, and a write waits in a one-entry buffer for a cycle in which its pair is not read.
While the buffer is full, the next write waits in the write-back register, and every accepted column leaves one cycle without a read, so the two never overflow.
A column whose index equals that of a column still in the assigner, the write-back stage or the write buffer takes that column's rows instead of the memory's, from the newest such column.
So a frame of any length, one column included, reads the latest rows, exactly as the reference model does.

Fit
---

For each candidate the three samples are taken as at least 1 and converted to base-2 logarithms in the format U3.7:

``L(v) = 128 * e + ((v << (7 - e)) & 127)``, where ``e`` is the position of the leading one of ``v`` (0 to 7).

This is the leading-one logarithm with a linear mantissa.
Its error is at most 0.086 of an octave, and it is monotonic, which the offset bound below needs.

With ``a = L(sample_minus)``, ``b = L(sample_peak)`` and ``c = L(sample_plus)``:

- numerator ``n = c - a`` (signed, 11 bits);
- denominator ``q = 2 * (2b - a - c)`` (unsigned, 12 bits, never negative for a qualified candidate);
- if ``q = 0`` the offset is 0;
- else ``f = floor(|n| * 256 / q)``, from a restoring divider that makes one quotient bit a stage over 8 fraction bits, and the offset is ``sign(n) * f``;
- the offset is clamped to -128 to +128 (-0.5 to +0.5 rows).

Since the peak sample is at least both neighbours, ``|n| <= q / 2`` and ``f`` never exceeds 128, so the clamp is a guard only.
The fine row is ``u = clamp(256 * row + offset, 0, 524287)``, unsigned U11.8.

Calibration
-----------

The calibration table has 512 words, at address ``{line[2:0], segment[5:0]}`` with ``segment = column >> 4``.
Each word holds three signed coefficients:

========= ======= ===================================
bits      field   weight
========= ======= ===================================
31:23     c2      9 bits, times 2^8 on ``t^2``
22:12     c1      11 bits, times 2^6 on ``t``
11:0      c0      12 bits, times 2^4
========= ======= ===================================

With ``t = u >> 3`` (U0.16, the row over the 2,048-row image) and ``t2 = (t * t) >> 16``:

``z = clamp((c0 << 4) + ((c1 * t) >>> 10) + ((c2 * t2) >>> 8), 0, 65535)``

The lateral position uses the line's map ``XMAP[j] = {x1, x0}``, with ``x0`` unsigned 16 bits and ``x1`` signed S7.8:

``x = clamp(x0 + ((x1 * column) >>> 8), 0, 65535)``

``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Each lane reads its own copy ``u_cmem(k)`` on port 1, once for each valid point of its slots, so port 1 is enabled only for valid points.
AXI writes and readback use port 0.
A coefficient write goes to every copy in one ``clk_core`` cycle, and waits while any lane reads the same address in that cycle.
A lane reads one address at most every second cycle, so a write waits one cycle at most.

Cycle schedule
--------------

Cycle 0 is the cycle in which beat 0 of a column is on ``col_data``.
Each entry is the cycle in which the named result is held in a register.

==================================== =============== ===============
stage                                LANES = 4       LANES = 3
==================================== =============== ===============
beat 0, beat 1 in input registers    1, 2            1, 2
qualified candidates 0-3, 4-7        2, 3            2, 3
prediction read issued               1               1
stored rows registered               3               3
assignment first half (distances)    4               4
labels, found lines, corrections     5               5
write-back rows                      6               6
fit input, slot s                    2 + s           2 + s
fit logarithms, slot s               3 + s           3 + s
fit numerator and denominator        4 + s           4 + s
divider stages, slot s               5 + s to 12 + s 5 + s to 12 + s
join (all lines)                     14              15
coefficient read issued, slot s      12 + s          13 + s
calibration result, slot s           18 + s          19 + s
profile beat 0 on ``prof_data``      19              21
profile beat 1 on ``prof_data``      20              22
==================================== =============== ===============

The fine row of the last divider stage includes sign, clamp and ``u``.
The join waits for every slot, since beat 0 of the profile may hold a candidate of beat 1 (line 0 taken by candidate 5, say).
The coefficient address depends only on line and segment, so it is issued two cycles before the join's result is needed.
The worst latency, from the first beat of a column to its last profile beat, is 20 cycles at four lanes and 22 at three, against the limit of 24.

Configuration
-------------

All registers are held in ``clk_core`` and are the copies that the datapath uses.
The AXI4-Lite slave on ``clk_cfg`` serves one access at a time, and passes each to the core as a command through a toggle handshake:

1. The slave takes an access, stores address, data and kind, and inverts ``request``.
2. The core sees ``request`` differ from ``acknowledge``, performs the command once, stores any read data and inverts ``acknowledge``.
3. The slave sees the two equal, and answers on B or R.

The two clocks are synchronous, so these paths are timed like any other, and ``request`` is held for at least two core cycles.
A write response therefore means that the write has been made.
Register writes take effect for every column whose beat 0 enters after the response, and a column in flight may use the old or the new value.
A coefficient write behaves the same way.
``PREDICT`` is the exception, since a frame takes it only at its start (*Nominal prediction*).

Clocks, resets and modes
------------------------

``clk_cfg`` is ``clk_core``'s source divided by two outside the block, with rising edges aligned.
The chip keeps the skew between the two clock pins within 0.15 ns at every corner, and the constraints add this figure to the uncertainty between the two clocks in both directions.

Each reset is released synchronously through ``lpe_reset_sync``, two edges of its clock after the pin rises.
The core and link resets clear registers that feed logic of the other reset and the SRAM pins, so they are asserted at a ``clk_core`` edge too, the second after the pin falls.
The core reset then clears its registers through their clear pins, except each calibration lane's read select, which feeds the configuration unit and port 1 of the table and is set through its data input at the next edge.
The link reset clears its registers through their data inputs at the next edge, the third after the pin falls.
The slave's reset reaches only the slave and is asserted at once.

==================== =============== ============= ================================================================
synchronizer         clock           asserted      drives
==================== =============== ============= ================================================================
``u_core_reset``     ``clk_core``    at an edge    datapath, frame state, counters, SRAM port clock gates
``u_cfg_reset``      ``clk_cfg``     at once       AXI slave
``u_link_reset``     ``clk_core``    at an edge    core end of the handshake, the slave's request, all registers
==================== =============== ============= ================================================================

No register and no SRAM pin therefore sees a reset of another domain between two of its clock edges, provided that the core reset's clear reaches the logic behind it within the cycle. ``make compact_reset_timing`` checks this on the layout for the configuration unit's registers and the coefficient ports, and reports it for the prediction macros and the clock gates, whose contents and enables a late clear does not change (*Reset crossing review* in the design review).
Releases 1.0 to 1.4 assert all three resets at once.

``rst_core_n`` alone clears the datapath, ``frame_ok``, the corrections and the counters, and drops the columns in flight.
The registers, the handshake and the tables keep their contents.
The core end sees the pin through its own two-stage synchronizer (``core_up``), which falls at the edge at which the core reset is asserted and rises two edges after the core reset is released.
A command is performed only while ``core_up`` is high, so one that the core has not performed when ``core_up`` falls waits, and is performed and answered after the core reset ends (the interface's *AXI4-Lite slave* gives the cycles).
So a core reset neither loses nor fakes a command.
While the core is in reset the slave holds its ready outputs low.

``rst_cfg_n`` alone returns the slave and every register to its reset value, which clears ``CTRL.run``.
The slave is cleared at once, and the registers and the core end at the third ``clk_core`` edge after the pin falls.
The slave's request, address and data registers clear at each ``clk_cfg`` edge while the link reset is asserted, so they are back at 0 before the core end leaves reset and the core never sees a request that the reset made.
The datapath finishes the columns in flight and then drops column beats until software sets run again.
The columns in flight may use each register's value from before or after the reset.
A write that the reset cuts before its response may or may not have been made.
Either reset pulse must be at least two ``clk_cfg`` cycles long, with both clocks running.
After ``rst_core_n`` rises, the beats sampled at the first two ``clk_core`` edges are dropped and the third edge is the first that can take a beat.

Modes are ``func`` and ``shift``.
In shift ``scan_en`` and ``test_mode`` are 1 and both clock ports carry the 20 MHz scan clock in phase.
``test_mode`` bypasses the reset synchronizers, so in test mode every reset is asserted at once, a column beat can be taken at the first ``clk_core`` edge after ``rst_core_n`` rises, and an AXI access is taken at the third ``clk_cfg`` edge after either reset ends (against the fourth in functional mode), since only the two stages of ``core_up`` remain.
Clock gates ``lpe_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``) sit on each fit lane, each calibration lane and the input stage, and open only for cycles with work.
Scan ports ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL, with the outputs tied low, and the flow stitches eight chains.

SRAM port clocks
----------------

From release 1.1 each of the sixteen SRAM port clocks passes through its own ``lpe_clock_gate`` in the SRAM wrapper (``u_port0_clock`` and ``u_port1_clock``).
The change is the power ECO of the kit-updated layout, and its RTL is ``eco/power/rtl.patch`` on the frozen RTL.
Release 1.0 clocked both ports of every macro in every cycle, and the macro's Liberty charges 13.8 pJ on each edge of a port clock whatever the chip select, which is 2.12 mW a port at 76.8 MHz.

A port samples chip select, write enable, address and data at the rising edge of its clock and reads or writes at the falling edge.
While its clock is stopped, the macro keeps the last access that it sampled.
The gates therefore open as follows, each for one ``clk_core`` cycle at a time:

=========================== ====== ==================================================================
macro                       port   the port's clock runs in a cycle in which
=========================== ====== ==================================================================
``u_pmem0`` to ``u_pmem3``  0      the port reads or writes, or the core is in reset
``u_pmem0`` to ``u_pmem3``  1      the core is in reset (the port is never used)
``u_cmem0`` to ``u_cmem3``  0      the port reads or writes, the cycle before was a write, or the core is in reset
``u_cmem0`` to ``u_cmem3``  1      the port reads, the cycle before was a read, or the core is in reset
=========================== ====== ==================================================================

On a calibration macro both ports are in use, so each port also gets the edge after its access and samples its chip select high there.
Without that edge a write left open on port 0 meets every later lane read of the word, and a read left open on port 1 meets a configuration write that waited for it.
The registers ``g_close.port0_closing`` and ``g_close.port1_closing`` of each calibration wrapper hold this, on ``clk_core`` with the core reset.
The reset edges end whatever access a port held from power-up or scan, since every chip select is high while the core is in reset.
The gates take the reset term from the core reset synchronizer itself (``u_core_reset``, new output ``sync_out_n``), ahead of its test-mode bypass, so that in test mode no path runs from the ``rst_core_n`` pin to a gate.
Read data on a port is valid from the falling edge of its read until the next rising edge of that port's clock, which is when the configuration unit and the lanes register it.

The gates take ``scan_en`` on their test enable like the other gates, so in shift every macro port is clocked in every cycle as before.
The ECO builds the eight closing registers as scan flops and stitches one into each chain, which grows from 712 to 713 flops.
The gate adds its delay to each macro clock pin, 0.29 to 0.35 ns at ``ss`` and about 0.1 ns at ``ff`` on the power ECO layout, and no timing exception was added for it.

Floorplan
---------

The macros take the north of the block and the logic takes a band along the south edge, so data moves west to east past them:

- Prediction memory in the two west columns, ``u_pmem0`` and ``u_pmem1`` in column 1 (MY), ``u_pmem2`` and ``u_pmem3`` in column 2 (R0).
  The port-0 west faces of all four share the channel between the two columns, and the lower macros' south faces look at the logic.
- Calibration tables in the two east columns, ``u_cmem0`` and ``u_cmem2`` in column 3 (MX), ``u_cmem1`` and ``u_cmem3`` in column 4 (R180), lower row first.
  Port 1's ``dout1`` faces south towards the lanes, and the port-1 east faces of all four share the channel between the two columns.
- A 40 um margin to the west, east and north edges, a row channel of at least 100 um, and column channels that share the rest of the width.
  Channels and margins hold rows at a low density, for the SRAM pin drivers, read registers and repair buffers.

Utilization is what sign-off reports as utilisation: standard cells, taps and macros over the core, with every flop counted at its scan twin's size, on the frozen netlist at the floorplan.
The target is 45% at an aspect of 2:1.
A figure over the standard-cell region alone cannot reach about 2:1 with these macros, since two rows of four give 2.41:1 at best and three rows about 1.4:1.

The outline is derived from the frozen netlist in ``flow/scripts/floorplan.tcl``:

=============================== ================= ===========================================
item                            value             source
=============================== ================= ===========================================
standard cells                  355,392 um2       synthesized netlist
scan growth                     35,713 um2        scan twins of every flop
macros                          2,276,308 um2     8 x 683.1 x 416.54 um
taps                            62,415 um2        tap cells of the final core, every 14 um
core area at 45%                6,066,284 um2     sum over 0.45
core                            3,483.12 x        width on the 0.46 um site, height on the
                                1,740.80 um       2.72 um row, at 2:1 (2.001:1)
utilization                     45.02%            at the floorplan
=============================== ================= ===========================================

The core is inset from the die by 4.6 um (10 sites) at the west and east edges and 2.72 um (one row) at the south and north edges, so that the rails, strap ends and wells of the edge rows stay inside the block where both neighbours abut.
The die is then 3,492.32 x 1,746.24 um, 6,098,471 um2 at 2.000:1, inside the 5.98 to 6.29 mm2 that the limits give for the outline.
Our floorplan check holds the aspect within 1.95 to 2.05:1 and the starting utilization within 44% to 46%.

Heights from south to north:

- The top edges of both macro rows must lie 0.8 to 1.5 um above a multiple of 6.9 um, which routes clean over the SRAMs.
  The row channel is therefore the narrowest from 100 um up that keeps both rows at one offset, 100.895 um.
- The macro block is ``2 * 416.54 + 100.895 = 933.975 um`` high.
- The band is the highest that leaves 40 um above the block and puts the top edges on the grid, 764.755 um, which leaves a north margin of 42.07 um.

Widths from west to east:

- The macros and margins take ``40 + 4 * 683.1 + 40 = 2,812.4 um`` and leave 670.72 um for the three column channels.
- The channels between the two prediction columns and between the two calibration columns each take a share of 1, and the channel between the prediction and calibration columns a share of 0.6: 257.96, 154.78 and 257.96 um.
- The wide channels carry what the requirements name as the risk. The first holds the port-0 address, select and clock pins of all four prediction memories and the upper pair's read and write data on their way down to the assigner. The third holds the port-1 address pins of all four calibration memories and the upper pair's ``dout1`` on their way down to the lanes.
- The middle channel faces only the unused port 1 of the prediction memories and the AXI write port of the calibration memories, both slow.

The faces of each macro after its orientation, by pin group of the kit's LEF (port 1 of the prediction memories is tied off):

=========== ====== ============================ ===================================== ========================== =================================== ==============
macro       orient ``addr0[8:2]``, ``csb0``,    ``din0``, ``dout0``, ``wmask0``,      ``addr1[6:2]``, ``csb1``   ``dout1``, ``addr1[1:0]``, ``clk1`` ``addr1[8:7]``
                   ``web0``, ``clk0``           ``addr0[1:0]``
=========== ====== ============================ ===================================== ========================== =================================== ==============
``u_pmem0`` MY     channel 1                    band                                  west margin (tied)         row channel (tied)                  band (tied)
``u_pmem1`` MY     channel 1                    row channel                           west margin (tied)         north margin (tied)                 row channel
``u_pmem2`` R0     channel 1                    band                                  channel 2 (tied)           row channel (tied)                  band (tied)
``u_pmem3`` R0     channel 1                    row channel                           channel 2 (tied)           north margin (tied)                 row channel
``u_cmem0`` MX     channel 2                    row channel                           channel 3                  band                                row channel
``u_cmem2`` MX     channel 2                    north margin                          channel 3                  row channel                         north margin
``u_cmem1`` R180   east margin                  row channel                           channel 3                  band                                row channel
``u_cmem3`` R180   east margin                  north margin                          channel 3                  row channel                         north margin
=========== ====== ============================ ===================================== ========================== =================================== ==============

The margins thus hold 22 address driver pairs as well (14 in the east margin, 8 in the north margin), within their track capacity.
The mask pins ``wmask0`` are tied high, since every write is a whole word, so they carry no slew.

The band of 3,483 x 765 um holds the logic at 14.7% of its area at the floorplan (16.4% with its taps), so the placement density of 0.50 is what decides how closely each unit gathers under its memories and its pins.

Signals route on met1 to met4, the block grid uses met4 straps and met5 straps with the block power pins on met5, and no signal crosses a macro.
The column stream is pinned on the west half of the south edge, between 25% and 48% of the width under the input stage and the assigner, and the profile stream on the east half, both in bus order.
The pin order table lives in ``flow/pin_order.tcl``.
Each used SRAM address pin is driven by a ``clkinv_16`` at the nearest free site to the pin, with an ``inv_16`` next to it, so that the driver's input edge stays sharp.
AXI4-Lite, clocks, resets and test ports are on the west edge.

Compact derivative
------------------

The compact derivative is the speed grade (84.48 MHz) in an outline of at most 4.10 mm2, for a smaller chip.
Release 1.3 built it from release 1.2's RTL. Release 1.5 builds it from release 1.4's RTL (with ``PREDICT``) and the reset crossings mended (``crossing/rtl.patch``), so the metal ECO of release 1.4 is not needed on it.
It keeps the ports, the pin edges and the pin order, so the front end and the formatter still abut on the south edge and the AXI, clocks, resets and scan still come from the west.
It carries spare cells, so that a fix found after tape-out can be made in metal alone.
The flow builds it from synthesis on, in its own folder, on the kit update's banned list, wire model and extraction rules, as it builds the speed grade.

Compact floorplan
~~~~~~~~~~~~~~~~~

The arrangement and the orientations of the 6.10 mm2 floorplan stay, because the faces of the macros still look where their routes go.
What shrinks is what the routed layouts left empty: the band's west end and east quarter, most of the 258 um column channels, and part of the row channel.

We sized each channel from the routes that cross it (``scripts/channel_demand.py`` on a routed DEF).
The busiest cut of every column channel lies at the lower macro row, since all the routes of a channel's faces run south to the band.
Free tracks count met2 and met4 with the met4 straps and their via stacks taken out, about 2.75 a um of channel width.
The speed grade gave the first widths, a compact trial with channels of 72, 52 and 44 um gave its own counts, and the channels were then sized for about 60% of their free tracks:

=========== ============================================= ============ ============ ============= ==========
channel     faces                                         speed grade  trial        width at 60%  chosen
=========== ============================================= ============ ============ ============= ==========
1           port 0 address, select, clock of the four     136          130 (65%)    78.6 um       76 um
            prediction memories, the upper pair's data
2           port 0 (AXI) of ``u_cmem0`` and ``u_cmem2``,  97           115 (77%)    67.0 um       68 um
            tied port 1 of ``u_pmem2`` and ``u_pmem3``
3           port 1 address of the four calibration        83           119 (97%)    71.1 um       72 um
            memories, the upper pair's ``dout1``
row         data faces of the upper macros                64 of 335    110 of 335   n/a           80 um
=========== ============================================= ============ ============ ============= ==========

The compact's lanes and their repair buffers sit under the calibration memories, so channels 2 and 3 carry more than in the speed grade.
The row channel's busiest cut used a third of its tracks at 100.9 um, so it gives 20 um of height to the channels' width at the same band height.
Margins stay at 40 um, since the east and north margins hold 22 address driver pairs.

The rest of the area goes into band height.
The speed grade's busiest vertical cut through the band (x = 1,250 um, under the prediction memories) carried 1,388 met1 and met3 routes, about 102% of a 389 um band's free tracks.
The compact's placement spreads the assigner and the input stage along x, and its own busiest cut carried 927 routes, 72% of the band's tracks.

=============================== ======================== =========================================
item                            value                    derivation
=============================== ======================== =========================================
core width                      3,029.56 um              40 + 4 x 683.1 + 76 + 68 + 72 + 40 um,
                                                         on the 0.46 um site (6,586 sites)
core height                     1,343.68 um              494 rows of 2.72 um, the most that keeps
                                                         the die within 4,100,000 um2
die                             3,038.76 x 1,349.12 um   the core inset by 4.6 um and 2.72 um
die area                        4,099,652 um2            at most 4,100,000 um2
aspect                          2.252:1                  2.0 to 2.5:1, long edge south
row channel                     80.195 um                the narrowest from 80 um up that keeps
                                                         both macro rows on the grid
band height                     389.44 um                the highest that leaves 40 um above the
                                                         macros and their top edges on the grid
north margin                    40.97 um                 what the grid leaves over
=============================== ======================== =========================================

The macro top edges lie 1.39 um (lower row) and 1.33 um (upper row) above a multiple of 6.9 um, and each used SRAM address pin keeps its driver pair at the nearest free site.
Utilization counts the cells with their scan growth, the spare cells, the taps and the macros over the core, 66.63% at the floorplan with the spare cells still to come counted at their 2% (66.45% without them).
The project's floorplan check holds the aspect, the die area, the planned channel widths, the margins, the pin edges and the pin order (``make compact_check_floorplan``).

Spare cells
~~~~~~~~~~~

A metal fix usually needs an inverter or two, a NAND or NOR, an AOI or OAI for a changed condition, a mux, a buffer to drive a new load, and now and then a register.
Each island therefore holds these cells, 103.8 um2 in all:

================ ====== ====================================================
cell             count  inputs
================ ====== ====================================================
``conb_1``       1      the island's tie cell
``inv_2``        2      low
``nand2_2``      2      low
``nor2_2``       2      low
``a21oi_2``      1      low
``o21ai_2``      1      low
``mux2_2``       1      low
``buf_4``        1      low
``sdfrtp_1``     1      D low, RESET_B high, CLK on ``clk_core``, SCE on
                        ``scan_en``, SCD in a scan chain
================ ====== ====================================================

- The islands take 2% of the standard-cell area at global placement, and the islands that the distance adds come on top (97 and 5, 2.09%, in the released layout).
- They follow the density of the logic. Cells are binned on a 20 um grid, the islands start spread over all bins (farthest first), and eight rounds move each island to the centre of area of the bins nearest to it. Each then moves onto the nearest logic cell, so that it never aims at a macro.
- Each island takes the free legal sites nearest its centre and stays FIRM, so that legalization of the logic cannot carry it off. The tie cell keeps a free site either side.
- Where a logic cell of the global placement is still more than 130 um from every placed island, an island is added on it.
- Legalization then moves cells in the crowded column channels by up to 140 um, so the finished layout is held to 250 um from any logic cell to the nearest island's centre.
- The spare gates, the tie cells and the tie nets are kept from repair. A gate's outputs stay open, and a fix cuts the tie net at the inputs it needs and routes them, in metal alone.
- The spare flop cannot have its clock tied, since sign-off's ``constrained`` check fails a register clock pin with no clock. It hangs on the ungated ``clk_core`` net before the tree, so the tree balances it and a later fix gets a timed clock. Its scan select is on ``scan_en``, and the stitching puts it into one of the eight chains but never at a chain's end, which stays on a functional flop with a reset. It is kept from repair once stitched and freed while the tree is built. The scan flush and the clock slew figure count it.

``make compact_spare_check`` checks count, mix, share, distance, island spread and ties on the finished layout, and fails on the cases ``tests/cases/spare_*.def``.

Clock tree and placement gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree's derate of 0.95 and 1.05 puts about a tenth of the insertion delay between the early and late edges of a path, which ideal clocks at placement do not see.
The speed grade lost 0.66 ns from placement to the tree that way.
The compact's stages before the tree therefore add 0.48 ns of setup uncertainty (a tenth of the expected 4.8 ns at ss) and a clock transition of 0.20 ns, and its placement must meet setup with them in functional mode.
After the tree, with propagated clocks, setup must be met again before detailed routing starts.
Setup repair keeps 0.1 ns in hand at both steps.

The tree builder sets the depth:

- With a skew bound of 0.15 ns it padded the ungated registers against those behind the clock gates, 15 to 20 levels deep and 6.53 ns at ss on the compact's first placement, too late for the allowance.
- At 0.30 ns the same placement got 9 to 12 levels and 4.28 ns, and setup after the tree was met.
- The clock pin stays at the west edge, and the band is 3.0 mm long, so the trunk to the east end still takes most of the levels. A trunk of our own was tried on release 1.0 and lost, since every trunk stage costs 0.3 to 0.5 ns at ss.

The speed grade's clock slew at the register pins, 146.7 ps at tt against sign-off's 150 ps, came from one leaf net (``clknet_leaf_52_clk_core``, 12 registers of ``u_assign.correction`` on a ``clkbuf_8``), whose routed wire came out a third heavier than the tree builder's estimate.
Every pin over 140 ps was on it.
The compact's tree aims at 0.20 ns at ss in place of 0.22 ns, which is about 0.13 ns at tt, and its ECO turns every ``clkbuf_4`` or ``clkbuf_8`` leaf whose register clock pins exceed 0.20 ns at ss on the extracted layout into a ``clkbuf_16``, which catches a leaf like that one.
The target is at least 10 ps below 150 ps at tt.

Flow changes
~~~~~~~~~~~~

- ``compact/settings.tcl`` is read after each stage's own settings and holds what the compact sets differently: outline, channel widths, port buffers, setup margins and tree settings. ``compact/eco_settings.tcl`` holds the ECO's.
- At the end of detailed placement every signal port whose net meets other logic than buffers gets a ``buf_2`` at its pin, and each port's buffer and its pin net are kept from every later repair, so no ECO has a port buffer to put back.
- Synthesis reads every file that the constraints source. The speed grade's synthesis read ``constraints/fast/lpe_func.sdc`` without ``lpe_common.sdc`` (driving cells, loads, derates, slew limit), which its log gives as a warning.
- The ECO on the routed database resizes heavy clock leaves, gives registers that still miss setup a later clock where the paths they launch have 0.35 ns to spare (a ``clkbuf_8`` on their leaf net), repairs slew, setup and hold, reroutes what changed and fills the layout.

Metal ECO
~~~~~~~~~

Release 1.4 makes nominal prediction (*Nominal prediction*) on the compact's finished layout as a fix after tape-out would be made.
No cell is added, removed, moved or resized, and met5 and via4, which carry the power grid, keep every shape.
The RTL change is the smallest logic that spare cells can carry: the register with its decode, read-back and response in the configuration unit, the frame's copy of the mode in the input stage, and one term at ``col_use_memory``, where the base-row select is registered once a column, outside the assigner's two-cycle loop.

- PREDICT takes word 0x101 (byte 0x404). None of the locked bench's twelve runs reads or writes it in either simulator, and it decodes from three existing nets (``command_address[8]``, bits 7 to 3 at zero, and bits 2 to 0 at 001 behind bit 9 at zero) with three two-input gates.
- A comparison of the synthesized patched RTL with the finished netlist, register by register, finds the registers whose next state changes (``result_data[0]``, ``result_error`` and ``col_use_memory``) and the two that the netlist lacks.
- The new logic is written as nodes over existing nets (``eco/metal/nodes.txt``). A script gives each node a free spare cell of its kind, in the island that the node names or else the nearest one, and writes the change list: for each node the spare instance, the nets cut and connected, the ties taken off, and each changed net's estimated length and delay at ss.
- The two registers are spare flops. Each keeps its ``clk_core`` leaf and its chain position, and its reset pin goes to the nearest net of its register's reset tree: the configuration reset's ``clk_core`` tree for ``PREDICT``, the core reset's for the frame's copy.
- A long net is driven by an island's ``buf_4`` on the way.
- A second script applies the list to the finished database and stops when a pin is not on the net that the list expects, when any net but the listed ones changes its pins, or when any instance changes. Only the nets whose pins changed lose their wires, and the router finishes them on met1 to met4. Antenna repair by diodes stays off, since a diode is a new cell. The global router mends an antenna by a jump to a higher layer, and a violation that is left after detailed routing stops the step, to be mended by another route or a spare buffer near the gate. The step also stops on negative slack or a broken slew, capacitance or fanout limit.
- The fix changes the masks of li1, mcon and met1 to met4 with their vias, since a spare pin is reached from li1.

``make metal`` builds the fix into ``build/metal`` on release 1.3's finished layout, and ``signoff/lpe_metal.toml`` judges it against the compact's layout with ``[frozen]`` keeping ports, pins, pin order, outline, placement, base layers and clock tree, and the layers met5 and via4.

Three-lane derivative
---------------------

The three-lane derivative is the speed grade's RTL with the metal ECO's patch and the reset crossings' mend at ``LANES = 3``, at 76.8 MHz (13.02 ns), for a smaller chip.
It has three fit lanes, three calibration lanes and seven macros, ``u_pmem0`` to ``u_pmem3`` and ``u_cmem0`` to ``u_cmem2``.
It keeps the ports, the pin edges and the pin order of the other configurations.
The flow builds it from synthesis on, in ``build/lane3/synth``, on the kit update's banned list, wire model and extraction rules, with spare cells.
Its functional constraints are the 76.8 MHz grade's with the placement allowance of the compact (``constraints/lane3/lpe_func.sdc``), and ``lane3/settings.tcl`` holds what it sets beyond the flow's settings.
The stages before the tree add the compact's setup allowance of 0.48 ns, a tenth of an insertion delay of 4.8 ns at ss, which covers the trial's tree at 4.34 to 4.71 ns.

Three-lane floorplan
~~~~~~~~~~~~~~~~~~~~

The arrangement follows the data flow from the column pins to the profile pins.
The column stream enters between 25% and 48% of the south edge, under the second macro column, so the input stage and the assigner are placed there.
The lower slot of that column holds no macro, and the four prediction memories stand round it, so the assigner fills this bay and the band below it.
The calibration copies stand east of the bay, two in the lower row above the lanes and the packer.

=========== ======== ====== ====== ============================ ================= ============================
macro       column   row    orient port-0 address, select       port-0 data       port-1 address, ``dout1``
=========== ======== ====== ====== ============================ ================= ============================
``u_pmem0`` 1        lower  MY     channel 1                    band              tied
``u_pmem1`` 1        upper  MY     channel 1                    row channel       tied
``u_pmem2`` 2        upper  MY     channel 2                    bay               tied
``u_pmem3`` 3        upper  R0     channel 2                    row channel       tied
``u_cmem0`` 3        lower  MX     channel 2                    row channel       channel 3, band
``u_cmem1`` 4        lower  R180   east margin                  row channel       channel 3, band
``u_cmem2`` 4        upper  R180   east margin                  north margin      channel 3, row channel
=========== ======== ====== ====== ============================ ================= ============================

The compact's own arrangement without ``u_cmem3`` was tried first and failed at global route.
The placer filled the empty upper slot with logic whose routes ran down channels 2 and 3 and the east margin, and the band under the prediction memories was short of horizontal tracks.
With the bay, the same outline went from 12,273 gcell edges over the adjusted capacity to 45.

We sized each channel from the routes that cross it at the lower or upper macro row, counted on the guides of a global route of the placement (``scripts/channel_demand.py --guides``).
On the compact's released placement the guides gave 128, 110 and 118 crossings against 112, 116 and 126 routed wires, and 1,152 against 927 at the band's busiest cut.
The channels were sized for about 60% of their free tracks, as the compact's were:

=========== ===================================== ============= ============= ============= ==========
channel     faces                                 76, 68, 72 um 56, 40, 40 um width at 60%  chosen
=========== ===================================== ============= ============= ============= ==========
1           port 0 of ``u_pmem0`` and ``u_pmem1`` 91 (43%)      85 (55%)      51.6 um       52 um
2           port 0 of ``u_pmem2``, ``u_pmem3``    49 (26%)      31 (28%)      18.8 um       44 um
            and ``u_cmem0``
3           port 1 of the three calibration       47 (24%)      62 (53%)      35.7 um       36 um
            memories
=========== ===================================== ============= ============= ============= ==========

Channel 2 is wider than its count asks, because with the band lowered to 217 and 224 um the routes that the band could not carry went up channel 2 between the upper prediction memories (84 to 105 crossings, 68% to 83% of its tracks at 36 to 48 um).
On the chosen outline the channels carry 65, 36 and 56 routes, 46%, 29% and 54% of their tracks.
The row channel stays at 80 um, and the margins at 40 um for the address driver pairs.

The rest is band height, and the aspect bounds it from below.
The width of 2,953.66 um needs a die at least 1,181.5 um high for 2.5:1, which leaves a band of about 220 um.
A band of 216.94 um put its busiest cut at 93% of the free tracks with 325 gcell edges over the adjusted capacity, and two placements with a band of 223.84 um put it at 80% and 89% with 145 and 544.
A band of 244.54 um brought the cut to 77% and the edges to 72, against 319 on the compact's released placement.

=============================== ======================== =========================================
item                            value                    derivation
=============================== ======================== =========================================
core width                      2,944.46 um              40 + 4 x 683.1 + 52 + 44 + 36 + 40 um,
                                                         on the 0.46 um site (6,401 sites)
core height                     1,202.24 um              442 rows of 2.72 um, for the band below
die                             2,953.66 x 1,207.68 um   the core inset by 4.6 um and 2.72 um
die area                        3,567,076 um2            held to at most 3.64 mm2
aspect                          2.446:1                  2.0 to 2.5:1, long edge south
row channel                     80.195 um                as the compact's
band height                     244.54 um                the busiest band cut at 77% of its free
                                                         tracks by the guides
north margin                    44.43 um                 what the grid leaves over
=============================== ======================== =========================================

The derivative is held to a die of at most 3.64 mm2, which leaves one band step of 8 rows (21.76 um, 64,272 um2) above this outline at the same width, where the aspect is 2.402:1.
At the placement density of 0.50 such a step holds about 32,000 um2 of cells, 7% of the placed cell area.
The margin is kept for the fixes still to come in the derivative's RTL and for what the trial did not reach, namely detailed routing, its repair and the ECO.
Utilization is 67.39% at the floorplan with the spare cells still to come, and 69.93% placed.
``make lane3_check_floorplan`` holds the macros, the planned channel widths, the margins, the die area, the aspect and the pins.

Three-lane spare cells
~~~~~~~~~~~~~~~~~~~~~~

The islands are those of the compact, except that a fix in the configuration slave must find a register on ``clk_cfg``.
The flop of every island within 130 um of a ``clk_cfg`` register is therefore clocked from ``clk_cfg`` before the tree (``SPARE_CFG_REACH``), and at least two islands must qualify.
Since every logic cell has an island within 130 um, every ``clk_cfg`` register then has such a flop within 130 um.
Scan stitching puts each of these flops into the ``clk_cfg`` stretch of its chain, where each clock keeps one stretch, or behind a lockup latch where its chain has no other ``clk_cfg`` flop.
``make lane3_spare_check`` checks the islands with both clocks allowed.

