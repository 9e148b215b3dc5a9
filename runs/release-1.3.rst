Release 1.3
===========

Release 1.3 is ``make signoff`` run once from a clean clone at commit 5e21b83, with an empty build folder, an empty ``HOME`` and the lock beside the clone, so that every configuration's lock check was judged.
The target rebuilt the frozen design to GDS, its kit-update ECO and the power ECO of release 1.1, the 84.48 MHz speed grade with its ECO, and the compact derivative by the whole flow through its gates and its ECO.
It wrote the hand-off views of the power ECO, speed grade and compact layouts, compared each layout's models with flat timing and ran the model check on its bad model, ran the sign-off command whole on ``signoff/lpe.toml``, ``signoff/lpe_eco.toml``, ``signoff/lpe_power.toml``, ``signoff/lpe_fast.toml`` and ``signoff/lpe_compact.toml``, two at a time on four cores each, and ran the project's own checks on every layout.

Release run
-----------

The run took 129 minutes, and all 51 steps passed::

    PASS   gds                             221 s
    PASS   eco                             209 s
    PASS   power_eco                       143 s
    PASS   fast                            249 s
    PASS   compact                         260 s
    ...
    PASS   compact_views                   108 s
    PASS   compact_model_check               8 s
    PASS   compact_test_model_check          1 s
    PASS   signoff_frozen                 2373 s  SIGNOFF PASS
    PASS   signoff_eco                    2293 s  SIGNOFF PASS
    PASS   signoff_power                  2286 s  SIGNOFF PASS
    PASS   signoff_fast                   2410 s  SIGNOFF PASS
    PASS   signoff_compact                1606 s  SIGNOFF PASS
    ...
    PASS   spare_check_compact               3 s
    ...
    PASS   clock_report_compact             21 s
    release: 51 passed, 0 failed

The other steps are the views and model checks of the power ECO and speed grade layouts, the scan flushes, reset checks on the RTL and the netlists, floorplan checks, hold shares, banned cells, the gating probe and the clock reports, and each passed.
The fifth sign-off run went alone after the first four, since two go at a time on this machine's 47 GB.

Figures
-------

=============================== ============== ============== ============== ============== ==============
figure                          ``lpe``        ``lpe_eco``    ``lpe_power``  ``lpe_fast``   ``lpe_compact``
=============================== ============== ============== ============== ============== ==============
verdict                         PASS (30)      PASS (31)      PASS (31)      PASS (31)      PASS (31)
clock period                    13.02 ns       13.02 ns       13.02 ns       11.837 ns      11.837 ns
die area                        6,098,429 um2  6,098,429 um2  6,098,429 um2  6,098,429 um2  4,099,652 um2
``power_mw`` at tt              119.55         121.14         94.92          101.54         104.57
setup slack, ``ss_100C_1v60``   +0.678 ns      +0.388 ns      +0.388 ns      +0.220 ns      +0.133 ns
hold slack, ``ff_n40C_1v95``    +0.090 ns      +0.021 ns      +0.072 ns      +0.097 ns      +0.082 ns
clock slew at registers, tt     128.9 ps       140.1 ps       140.1 ps       146.7 ps       124.8 ps
cells at synthesis              39,950         39,950         42,785         41,872         43,392
=============================== ============== ============== ============== ============== ==============

The lock check passed in every run, against the lock beside the clone.
The record check of each configuration found its 17 figures within tolerance of ``runs/signoff.csv``, so releases 1.0 to 1.2 rebuild from this commit with their recorded figures, and the compact derivative with those of *Compact derivative*.
The compact's and the speed grade's finished DEFs and the flow's finished DEF came out identical to those of the builds behind the records, and the power ECO's DEF identical to release 1.2's.
The compact's model check read 9.3 ps at worst (ss) and the other two 9.7 ps, and every probe failed on its late arc as it must.

Not run
-------

CI's ``.ci/run`` is separate from this target. With the compact derivative's placement, gate and floorplan check in it, it passed on a clean clone of commit 3091048 in 15 minutes, with an empty ``HOME``.
