Kit-update ECO on the d67278d layout
====================================

These runs took the kit-update ECO through the finished layout of commit d67278d, the layout of *Whole sign-off*.
That layout is not the final database of the block, so the figures below show how the ECO behaves and what it costs, and the ECO must run again on the final one.
The start (``finish.odb``, ``final.def`` and ``synth.v``) was copied from the stored build of d67278d, and the ECO ran with ``make eco ECO_START=... ECO_SYNTH=... THREADS=4`` on the scripts of this branch.
The recorded run is the second, with the hold margin of commit c8b90b9.

Sign-off's pieces ran on its result with ``signoff/lpe_eco.toml``: ``--only frozen,timing``, ``--only equiv`` and ``--only routing,antenna``, each with its own output folder.
For the frozen check, ``build/flow/results/final.def`` was the copy of d67278d's ``final.def``.

Banned cells
------------

The swap step replaced all 4,579 banned instances and left none:

=================================================== ========= ===================
banned cells                                        instances replacement
=================================================== ========= ===================
``a22o`` (drives 1, 2, 4)                           2,149     twin and inverter
other four-input AND-OR gates                       76        twin and inverter
four-input OR-AND gates                             303       twin and inverter
``clkbuf_1``                                        1,516     ``buf_1``
``clkinv_1``                                        36        ``inv_1``
``dlygate4sd1/2/3_1``, ``clkdlybuf4s25``, ``4s50``  499       ``buf_1``, ``buf_2``
=================================================== ========= ===================

None of them drove a clock net, so no ``clkbuf_2`` or ``clkinv_2`` was needed, and the netlist held no ``mux4``.
``make eco_banned_cells`` then passed on the ECO netlist (``59137 instances, 0 of banned cells``).
Legalizing the 2,528 new inverters and the swapped cells moved no cell further than 11.8 um, with every unchanged cell locked, and the router finished the 13,481 touched nets with no violation and no antenna fault.

Wire capacitance
----------------

The scale step timed the start on the installed rules and on the scaled ones, with the flow's extraction:

================ ============= ============= ============= =============
corner           setup, kit    setup, scaled hold, kit     hold, scaled
================ ============= ============= ============= =============
``ss_100C_1v60`` +0.163 ns     -0.183 ns     +0.358 ns     +0.345 ns
``ff_n40C_1v95`` +4.372 ns     +4.308 ns     +0.099 ns     +0.109 ns
================ ============= ============= ============= =============

The long routes, stage by stage, at ``ss``:

===================================== ========== ========== ========== ==========
stage                                 kit rules  scaled     after swap after ECO
===================================== ========== ========== ========== ==========
SRAM port 1 to its read registers     4.107 ns   4.122 ns   4.125 ns   4.127 ns
read registers to the lanes           10.184 ns  10.051 ns  10.060 ns  10.055 ns
lanes to the packer                   8.182 ns   8.003 ns   7.985 ns   7.982 ns
packer to the ``prof_*`` pins         5.033 ns   4.906 ns   4.944 ns   4.941 ns
``col_*`` pins to the input registers 3.051 ns   2.815 ns   2.721 ns   2.715 ns
input registers to the assigner       0.521 ns   0.214 ns   0.167 ns   0.523 ns
===================================== ========== ========== ========== ==========

Only the last stage came under its target of 0.5 ns.
It lost 0.31 ns to the scale, and 0.05 ns more to the swap, and the first repair round gave it back with sizing and buffers (``u_input.col_use_memory`` to ``u_assign.match_distance``).
The other stages lost up to 0.24 ns and kept over 2.7 ns.

Repair
------

The first run repaired hold to 0.05 ns, as the flow's repair stage does.
It needed eight rounds, since rounds 4 to 7 each left two pins over the 0.75 ns slew limit.
Most of the nets over it ran from input port buffers to hold buffers far away (``input15119`` on ``col_data[74]`` drove ``hold29150`` 315 um from it), and buffers that one round put in drove detoured routes in the next (up to 1.93 ns of slew in round 3).
The flow's extraction then gave +0.017 ns of setup and +0.052 ns of hold, but sign-off failed hold at ``ff_n40C_1v95`` on four scan links, the worst by 10 ps::

    fail hold/func/ff_n40C_1v95: -0.010253 ns (at least 0), g_fit[1].u_fit.log_sample[7]$_DFF_P_/Q to g_fit[0].u_fit.g_step[5].sample[5]$_DFF_P_/SCD; 4 of 11772 endpoints miss, by 0.01754 ns in all

On that path sign-off put the capture clock at 2.426 ns and the launch clock at 2.099 ns, where the flow had 2.297 and 2.032 ns, so its skew was 61 ps larger.
Both clocks pass a clock gate of their own lane (``g_fit[0]`` and ``g_fit[1]``).
The fix was a hold margin of 0.10 ns.
Its first round put 849 hold buffers in, and the incremental global route then left 547 tracks of overflow near the column pins (about 1145, 14 um), which detailed routing cleared with no violation.
The recorded run converged in five rounds, and its rounds report reads::

    round 5 corner ss_100C_1v60 setup 0.035 ns, hold 0.333 ns
    round 5 corner ff_n40C_1v95 setup 4.288 ns, hold 0.101 ns
    round 5 slew violations 0

Results
-------

================================== =================== ===================
figure                             start (d67278d)     after the ECO
================================== =================== ===================
banned instances                   4,579               0
setup slack, flow, ``ss``, scaled  -0.183 ns           +0.030 ns
hold slack, flow, ``ff``, scaled   +0.109 ns           +0.101 ns
setup slack, sign-off, ``ss``      +0.351 ns (kit)     +0.192 ns (scaled)
hold slack, sign-off, ``tt``       n/a                 +0.091 ns (scaled)
hold slack, sign-off, worst        +0.107 ns (kit)     +0.041 ns at ``ff`` (scaled)
hold buffers                       2,062, 2.05%        2,915, 2.27%
cell area, taps included           538,089 um2         546,015 um2
cells, fill and taps left out      55,613              59,137
================================== =================== ===================

The start's sign-off figures are those of *Whole sign-off*, on the kit's own rules.
The hold share is that of ``make hold_share`` on d67278d and of ``make eco_hold_share``.
The hold buffers are 853 new ones from the repair rounds and the 2,062 of the start, 468 of which were delay cells and are now ``buf_1``.

Sign-off's frozen check counted 3,517 cells added, none removed, 4,883 resized, 132 moved and 21,604 nets rerouted, and passed all seven items: ports, pins, pin order, outline, clock trees, and met5 and via4.
``scripts/eco_changes.py`` counted 3,524 cells added, 7 antenna diodes among them, 3,517 nets added and 18,120 nets whose wires or pins differ.

Run time with 4 threads, from ``make eco_times``:

=========== ======
step        time
=========== ======
scale       22 s
swap        75 s
repair      322 s
finish      11 s
gds         30 s
=========== ======

The first run's repair took 902 s for its eight rounds.

Sign-off
--------

Lines of the report::

    PASS  frozen       7 of 7 items passed, 112 s
    FAIL  electrical   17 of 19 items passed, 134 s
            fail slew/func/ss_100C_1v60: 108 pins over; worst u_pmem2.u_macro/addr0[1] 0.05303 ns (at most 0.04), u_pmem3.u_macro/addr0[1] 0.05212 ns (at most 0.04)
    PASS  slack        45 of 45 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  routing      6 of 6 items passed, 194 s

The electrical item is the SRAM address slew of *SRAM address drivers*, which the ECO does not touch; the scale raised the worst pin from 0.0517 to 0.0530 ns.
It stands in the pending list for ``lpe_eco`` as it does for ``lpe``.
Corners, parasitics, clocks, constraints, exceptions and SDC passed as well.
The routing check found no open, short or rule violation on the 61,231 signal nets, and no signal above met4.

What was not checked
--------------------

- DRC, LVS, power, IR drop, placement, grid, structure, crossings and the function checks of sign-off were not run on the ECO layout, nor was a whole run.
- The equivalence check compared the functional mode alone (``scan_en`` and ``test_mode`` at 0, scan outputs left out), as ``[[inserted]]`` sets it, so the scan chains of the ECO netlist were not flushed again.
- The flow repairs the ``ss`` and ``ff`` corners only, and ``tt`` is judged by sign-off alone.
- The scale of coupling between layers is our reading of the kit update (*Kit update*), and the ECO was not timed with the other reading.
- The run started from d67278d, not from the final database.
