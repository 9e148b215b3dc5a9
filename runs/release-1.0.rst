Release 1.0
===========

Release 1.0 is ``make signoff`` run once from a clean clone at commit 85c7c0f, with an empty build folder.
The target rebuilt the frozen design to GDS, took it through the kit-update ECO, wrote the hand-off views, ran the sign-off command whole on ``signoff/lpe.toml`` and ``signoff/lpe_eco.toml``, and ran the project's own checks on both layouts.

First attempt
-------------

A first clean run at commit c976e85 passed 15 of its 16 steps and failed the ECO's sign-off on one item::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lpe_eco: run once with --record, and commit it
    SIGNOFF FAIL lpe_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The whole ECO sign-off with ``--record`` had been started before that commit and wrote its rows afterwards, so the clone did not have them.
Every other check of both configurations passed, and the figures of both runs equalled those of the whole runs in *Whole sign-off at 2:1* and *Kit-update ECO on the signed-off layout*, all but the bench's simulation time.
The rows were committed (8dd97db), and the release ran again.

Release run
-----------

The clone at 85c7c0f built into an empty folder took 67 minutes on the machine's cores, and every step passed::

    PASS   gds                             134 s
    PASS   eco                             128 s
    PASS   views                            21 s
    PASS   signoff_frozen                 1826 s  SIGNOFF PASS
    PASS   signoff_eco                    1919 s  SIGNOFF PASS
    PASS   scan_flush_frozen                 1 s
    PASS   scan_flush_eco                    1 s
    PASS   reset_check                       0 s
    PASS   reset_check_netlist_frozen        1 s
    PASS   reset_check_netlist_eco           1 s
    PASS   check_floorplan                   1 s
    PASS   hold_share_frozen                 4 s
    PASS   hold_share_eco                    3 s
    PASS   banned_cells_eco                  4 s
    PASS   clock_report_frozen               4 s
    PASS   clock_report_eco                  4 s
    release: 16 passed, 0 failed

The verdicts were ``SIGNOFF PASS lpe: 29 passed`` and ``SIGNOFF PASS lpe_eco: 30 passed``, with nothing on the pending list.

Comparison with the README
--------------------------

Every figure of both sign-off runs equalled that of the whole runs that the README cites (*Whole sign-off at 2:1* for ``lpe``, *Kit-update ECO on the signed-off layout* for ``lpe_eco``), all but the bench's simulation time, so the flow and the ECO rebuild the signed-off layouts exactly from the committed files.
The project's checks gave the README's figures too:

=============================== ======================= =======================
figure                          README                  release run
=============================== ======================= =======================
setup, ss, frozen / ECO         +0.678 ns / +0.388 ns   +0.678 ns / +0.388 ns
hold, worst, frozen / ECO       +0.090 ns / +0.021 ns   +0.090 ns / +0.021 ns
hold buffers, frozen / ECO      0.92% / 1.42%           0.92% / 1.42%
banned cells in the ECO netlist 0 of 59,389             0 of 59,389
``clk_core`` mean, ss, frozen   5.033 ns, skew 0.362 ns 5.033 ns, skew 0.362 ns
``clk_core`` mean, ss, ECO      5.295 ns, skew 0.381 ns 5.295 ns, skew 0.381 ns
utilization after placement     46.05%                  46.05%
=============================== ======================= =======================

Not run in the release: CI's own steps (the bench in both simulators, mutants and coverage alone, the equivalence of the placed netlist), which ``.ci/run`` covers on every landing, and any comparison of the hand-off models with flat timing at a chip top.
