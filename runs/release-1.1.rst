Release 1.1
===========

Release 1.1 is ``make signoff`` run once from a clean clone at commit fdf0b00, with an empty build folder and an empty ``HOME``.
The target rebuilt the frozen design to GDS, took it through the kit-update ECO and then the power ECO, wrote the hand-off views from the power ECO layout, compared the timing models with flat timing, ran the sign-off command whole on ``signoff/lpe.toml``, ``signoff/lpe_eco.toml`` and ``signoff/lpe_power.toml``, and ran the project's own checks on all three layouts.
Release 1.0 (commit 85c7c0f) stays rebuildable by the same target, whose first steps and first two sign-off runs are its own.

Release run
-----------

The run took 106 minutes on the machine's cores, and all 26 steps passed::

    PASS   gds                             143 s
    PASS   eco                              96 s
    PASS   power_eco                        95 s
    PASS   views                            28 s
    PASS   model_check                      10 s
    PASS   signoff_frozen                 1861 s  SIGNOFF PASS
    PASS   signoff_eco                    1884 s  SIGNOFF PASS
    PASS   signoff_power                  2077 s  SIGNOFF PASS
    PASS   scan_flush_power                  1 s
    PASS   reset_check_power                 0 s
    PASS   reset_check_netlist_power         1 s
    PASS   hold_share_power                  5 s
    PASS   banned_cells_power                5 s
    PASS   power_gating_probe              118 s
    PASS   clock_report_power                5 s
    release: 26 passed, 0 failed

The other eleven steps are the frozen and ECO layouts' own checks of release 1.0, and each passed.

Figures
-------

=============================== ============ ============ ============
figure                          ``lpe``      ``lpe_eco``  ``lpe_power``
=============================== ============ ============ ============
verdict                         PASS (29)    PASS (30)    PASS (30)
``power_mw`` at tt              119.55       121.14       94.92
setup slack, ``ss_100C_1v60``   +0.678 ns    +0.388 ns    +0.388 ns
hold slack, ``ff_n40C_1v95``    +0.090 ns    +0.021 ns    +0.072 ns
=============================== ============ ============ ============

The power ECO's goal ``power_mw`` read 94.923 against its bound of 109.0.
Its own checks gave 0 banned cells in 59,584 instances, hold buffers at 1.48% of the cell area, eight chains of 713 flops flushed, both resets clean on the patched RTL and on its netlist, and the bench failing on the gating probe as it must.
The model check read 9.7 ps at worst, at ss, against its 20 ps tolerance.
The record check of each configuration found its figures within tolerance of ``runs/signoff.csv``, and every figure equals those of *Power ECO on the kit-update layout*, *Kit-update ECO on the signed-off layout* and *Whole sign-off at 2:1*.
The power ECO's DEF and chain list came out identical to those of the recorded run, which was built in another folder from the same scripts.

Not run
-------

``make test_model_check`` needs the views and is not a step of the target; it was run once on the kit-update views and failed on its late arc as it must.
CI's ``.ci/run`` is separate from this target and passed on a clean clone of commit 384f791 in 13 minutes, after a first clean run at fdf0b00 had failed the power ECO's function sign-off for want of the kit update's scaled rules, which ``make eco_kit`` now writes first.
