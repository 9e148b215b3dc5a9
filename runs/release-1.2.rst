Release 1.2
===========

Release 1.2 is ``make signoff`` run once from a clean clone at commit 06a2655, with an empty build folder and an empty ``HOME``.
The target rebuilt the frozen design to GDS, its kit-update ECO and the power ECO of release 1.1, and the 84.48 MHz speed grade by the whole flow with its ECO.
It wrote the hand-off views of the power ECO and speed grade layouts, compared each grade's models with flat timing and ran the model check on its bad model, ran the sign-off command whole on ``signoff/lpe.toml``, ``signoff/lpe_eco.toml``, ``signoff/lpe_power.toml`` and ``signoff/lpe_fast.toml``, two at a time on four cores each, and ran the project's own checks on every layout.

Release run
-----------

The run took 90 minutes, and all 39 steps passed::

    PASS   gds                             153 s
    PASS   eco                             119 s
    PASS   power_eco                       114 s
    PASS   fast                            188 s
    PASS   views                            28 s
    PASS   model_check                       9 s
    PASS   test_model_check                  3 s
    PASS   fast_views                       92 s
    PASS   fast_model_check                  8 s
    PASS   fast_test_model_check             1 s
    PASS   signoff_frozen                 2306 s  SIGNOFF PASS
    PASS   signoff_eco                    2179 s  SIGNOFF PASS
    PASS   signoff_power                  2020 s  SIGNOFF PASS
    PASS   signoff_fast                   2141 s  SIGNOFF PASS
    ...
    PASS   clock_report_fast                27 s
    release: 39 passed, 0 failed

The other 25 steps are the scan flushes, reset checks on the RTL and the netlists, floorplan checks, hold shares, banned cells, the gating probe and the clock reports, and each passed.

A first clean run at commit ae534d7 put three sign-off runs side by side, sized at 14 GB each, and the kernel stopped ``lpe_power``'s at 613 s for want of memory, during its timing checks.
Two runs at four cores then peaked at 36.7 GB together, so the target now counts 21 GB a run and takes two at a time on this machine.

Figures
-------

=============================== ============== ============== ============== ==============
figure                          ``lpe``        ``lpe_eco``    ``lpe_power``  ``lpe_fast``
=============================== ============== ============== ============== ==============
verdict                         PASS (29)      PASS (30)      PASS (30)      PASS (30)
clock period                    13.02 ns       13.02 ns       13.02 ns       11.837 ns
``power_mw`` at tt              119.55         121.14         94.92          101.54
setup slack, ``ss_100C_1v60``   +0.678 ns      +0.388 ns      +0.388 ns      +0.220 ns
hold slack, ``ff_n40C_1v95``    +0.090 ns      +0.021 ns      +0.072 ns      +0.097 ns
cells at synthesis              39,950         39,950         42,785         41,872
=============================== ============== ============== ============== ==============

The record check of each configuration found its 17 figures within tolerance of ``runs/signoff.csv``, so releases 1.0 and 1.1 rebuild from this commit with their recorded figures.
The lock check had no lock beside the clean clone to compare with and stood not applicable there; it passed in the project's own checkout.
The speed grade's figures equal those of *Speed grade*, and its finished DEF, the power ECO's DEF and the flow's finished DEF came out identical to those of the builds behind the records.
Both model checks read 9.7 ps at worst, at ss, and both probes failed on their late arc as they must.

Not run
-------

CI's ``.ci/run`` is separate from this target; with the speed grade's steps in it, it passed on clean clones of commits 2e3afa1 and fe481c7 in 19 minutes each, with an empty ``HOME``.
