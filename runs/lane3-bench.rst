Three-lane bench and model
==========================

The bench and the reference model take the lane count from the elaboration (``+define+LPE_LANES=3``, read into ``lpe_model_pkg::LANES``), not from a plusarg.
Three-lane runs use the derivative's RTL copy in ``build/lane3/rtl`` (``make lane3_rtl``), and four-lane runs use each released configuration's RTL.
The bench's changes (1211a9d to 938f5b4) touch ``tb/lpe_tb.sv``, ``model/`` and their scripts, and no RTL.

At three lanes:

- the stimulus at full rate sends a column every three cycles, so the workload's frame takes 3,072 cycles;
- the random runs also send a beat 0 less than three cycles after the last accepted one, which the design drops, and the model counts it in ``COUNT``;
- the model puts the profile beats at cycles 21 and 22 and keeps three calibration copies, and the bench writes the table words of every line in segments that later columns use, so a wrong copy shows in the profiles;
- each core reset is held three cycles longer, so that it meets the two ``clk_cfg`` cycles that the specification asks in test mode.

The ECO bench (``eco/metal/lpe_metal_tb.sv``) takes the lane count in the same way (337af20), with an idle cycle after every column at three lanes.

E8, COUNT reads
---------------

The interface said only that ``COUNT`` and ``FRAMES`` lag their events by one cycle, and nothing of the order of the two fields' steps.
A probe (``tests/cases/count_timing_tb.sv``) on the released RTL in Verilator gave the design's cycles, and the interface now states them (*Yaroslavl-LPE interface*, Registers): drops in cycle 7 after the column's beat 0, a dropped beat 0 five cycles and a dropped beat 1 four cycles after the beat, ``FRAMES`` five cycles after beat 0 of column 1023.
So neither side departed from the specification, and the RTL stays as released.
Since 43eab4d the model queues each step at that cycle.
The 16 seeds of 6 to 3,000 that failed at 7d03e32 pass, and a model with the drops at the column's take, or with the beats one cycle late, fails all 16.

Comparison with 7d03e32 at four lanes
-------------------------------------

``make bench_compare`` runs the bench and model of 7d03e32, with the trace prints of ``tests/cases/bench_trace_7d03e32.patch``, and the working tree's, on the released RTL, and compares each of the twelve runs' column stream and register traffic, expected profile beats, and register-read expectations with the values each accepts.

========================== ================================================================
comparison                 result
========================== ================================================================
Verilator, twelve runs     6 the same, 6 the same but for 31 listed ``COUNT`` reads (E8)
the simulator, twelve runs 6 the same, 6 the same but for the same 31 reads
changed profile line       fails, one difference (``make bench_compare_cases``)
``COUNT`` loosened across  fails, reads not listed as E8
history entries
========================== ================================================================

The 31 reads are listed seed by seed in ``tests/cases/bench_compare_e8.txt``.
Each still matches one history entry, drops and beats together.

E7, PREDICT writes that meet a frame start
------------------------------------------

The model of the ECO bench now follows every possible history of the frames' ``PREDICT`` values (089d91c).
It forks a history at a frame start that meets a write, rules out a history that a beat does not fit, and faults a beat that fits only a ruled-out history or a frame that changes side.
The new run ``meet`` places writes round the frame starts of short frames whose two modes differ at the first beat, in both directions, and fails unless each frame start is told apart.

================================================ ============== ==============
ECO bench figure                                 release 1.4    089d91c
================================================ ============== ==============
runs passing, both simulators, four lanes        24 of 24       26 of 26
runs passing, both simulators, three lanes       none           26 of 26
probes caught (``make test_metal_mutants``)      12 of 13       15 of 16
random seeds 1 to 1,000 with broken columns      999            1,000
================================================ ============== ==============

The three new probes (``frame_toggle``, ``frame_reload_next``, ``frame_reload_tracking``) are caught, and the frame copy's reset value stays the one miss.
The release 1.4 figure of 12 of 13 probes is not recorded again in this part.

Seeds and sign-off
------------------

Seeds 1 to 10,000 of the locked bench's random test pass in both simulators at both lane counts (``scripts/seed_sweep.py``, at 938f5b4).
Seeds 1 to 1,000 of the ECO bench's random test pass with and without broken columns at both lane counts (089d91c).
``make metal_test`` passes 24 of 24 runs at four lanes and 24 of 24 at three (d73df90).

The function sign-off groups at 1853042 (``signoff run ... --only bench,coverage,mutants -j 4``):

============================ ============ ============
figure                       ``lpe``      ``lpe_3lane``
============================ ============ ============
bench                        PASS         PASS
frame cycles                 2,048        3,072
latency, cycles              20           22
lines covered                100%         100% (99.5%)
branches covered             100%         100% (99.2%)
mutants caught               96.7%        86.7%
control mutants caught       100%         95%
============================ ============ ============

At four lanes the figures are those of 7d03e32, and the one surviving mutant is ``rst_cfg_n`` stuck at 1 in ``lpe_cfg.sv``, as before.
At three lanes the figures in parentheses are those of the locked bench alone, without the ECO bench's runs, and the limits of 3,072 cycles and 24 cycles are met.
Four of 30 mutants and one of 20 in control logic survive at three lanes, and each still needs a better test:

- ``lpe_cfg.sv:168``, ``rst_cfg_n`` stuck at 1 in the logic of ``request_kind`` (the four-lane survivor);
- ``lpe_join.sv:124``, bit 2 of lane 0's ``caught_peak`` inverted;
- ``lpe_cal.sv:94``, lane 2's ``point_later`` never reset;
- ``lpe_assign.sv:358``, ``writeback_valid`` stuck at 0 in ``writeback_valid || lab_valid``;
- ``lpe_sram.sv:109``, ``u_pmem3.port1_enable`` stuck at 1 (control).

The run took 6 minutes for bench and coverage and 10 for mutants at four threads.
CI runs ``signoff/lpe_3lane.toml`` with ``--only design,bench`` on the derivative's copy.

What is open
------------

- The bench judges ``COUNT`` and ``FRAMES`` reads against every history entry from 12 cycles before the handshake, so a counter that steps one cycle early or late passes (review L1). Narrowing the window to the 6 cycles from handshake to response would not be enough, since the sample lies inside it, and ``FRAMES`` one cycle late would still pass.
- The sign-off command refuses a pending row on its ``lock`` item, so the ``lock`` items fail on ``tb/lpe_tb.sv`` and ``make lock_files`` stands in until the changed bench is locked.
- The four-lane bench keeps core reset pulses of one or two cycles, shorter than the two ``clk_cfg`` cycles of test mode, since nothing may change at four lanes.
- The comparison with 7d03e32 runs outside CI, and does not check the timing of the AXI offers or the idle bus.
- Frames whose two ``PREDICT`` values give the same beats are never told apart, and ``COUNT.drops`` is judged over the range of the live histories.
- Gate simulation and the goals at three lanes wait for part 2.
