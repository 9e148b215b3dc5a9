Release 1.4
===========

Release 1.4 is ``make signoff`` run once from a clean clone at commit 860c5b7, with an empty build folder, an empty ``HOME`` and the lock beside the clone, so that every configuration's lock check was judged.
The target rebuilt the frozen design to GDS, its kit-update ECO and the power ECO of release 1.1, the 84.48 MHz speed grade with its ECO, the compact derivative through its gates and its ECO, and the metal ECO of release 1.4 on the compact's finished database.
It wrote the hand-off views of the power ECO, speed grade, compact and metal ECO layouts, compared each layout's models with flat timing and ran the model check on its bad model, ran the sign-off command whole on the six configurations, and ran the project's own checks on every layout, with the metal ECO's wiring comparison, equivalence, address check, benches and mutation probes.

Release run
-----------

The run took 115 minutes (6,887 s), and all 69 steps passed::

    PASS   gds                             108 s   1346 MB
    PASS   compact                         169 s   1921 MB
    PASS   metal                           154 s   1490 MB
    PASS   metal_views                      86 s   1499 MB
    PASS   metal_model_check                11 s    368 MB
    PASS   signoff_frozen                 1326 s  19620 MB  SIGNOFF PASS
    PASS   signoff_eco                    1339 s  21786 MB  SIGNOFF PASS
    PASS   signoff_power                  1392 s  21741 MB  SIGNOFF PASS
    PASS   signoff_fast                   1414 s  21586 MB  SIGNOFF PASS
    PASS   signoff_compact                1142 s  18733 MB  SIGNOFF PASS
    PASS   signoff_metal                  1128 s  19468 MB  SIGNOFF PASS
    ...
    PASS   spare_check_metal                 4 s    209 MB
    PASS   wires_metal                      13 s    806 MB
    PASS   equiv_metal                      38 s   1083 MB
    PASS   address_log_metal                92 s   1133 MB
    PASS   locked_bench_metal              102 s   1118 MB
    PASS   bench_metal                      50 s    919 MB
    PASS   bench_netlist_metal              26 s    676 MB
    PASS   mutant_probes_metal             220 s   2518 MB
    release: 69 passed, 0 failed

The other steps are the views and model checks of the power ECO, speed grade and compact layouts, the scan flushes, reset checks on the RTL and the netlists, floorplan checks, spare checks, hold shares, banned cells, the gating probe and the clock reports, and each passed.
The second column is the peak resident memory of the step, summed over its process tree once a second (every two seconds for the sign-off runs), so a step shorter than a second reads near zero.

Schedule
--------

A review of release 1.3 found its ``make signoff`` killed on another machine of this kind: the routing check's router of ``lpe_power`` held 9.95 GB when the kernel stopped it, with ``lpe_fast`` beside it, two runs started together on four cores each.
We measured whole runs first, every process of each tree and the routing check's router among them: ``lpe_compact`` peaked at 18,701 MB and ``lpe_power`` at 21,805 MB at eight cores, most of it while the checks run side by side in the first half of a run.
The second half is the DRC deck alone, on one core, with about 11 to 13 GB held.
``make signoff`` now starts the runs one after another (``scripts/release.py schedule``): a run starts once every run going has only its DRC deck left, and only if the memory that they hold now and the next run's peak (24,000 MB for the full outline, 20,600 MB for the compact, each measured peak with a tenth added) fit in 85% of the machine's memory, 41,080 MB here.

====================== ============ ============ ==============
run                    start (min)  end (min)    peak (MB)
====================== ============ ============ ==============
``lpe``                0            22           19,620
``lpe_eco``            13           35           21,786
``lpe_power``          26           49           21,741
``lpe_fast``           39           63           21,586
``lpe_compact``        53           72           18,733
``lpe_metal``          65           84           19,468
====================== ============ ============ ==============

Each run started beside one other run that had only its deck left, and never two heavy halves together.
The sign-off runs together held 35,851 MB at most, while ``lpe_power`` ran its deck and ``lpe_fast`` its checks, against 47 GB.
The six runs took 84 minutes, and the whole release 115 minutes, against 129 minutes for release 1.3, whose five runs started two at a time.

Figures
-------

============================= ============= ============= ============= ============= =============== =============
figure                        ``lpe``       ``lpe_eco``   ``lpe_power`` ``lpe_fast``  ``lpe_compact`` ``lpe_metal``
============================= ============= ============= ============= ============= =============== =============
verdict                       PASS (30)     PASS (31)     PASS (31)     PASS (31)     PASS (31)       PASS (31)
clock period                  13.02 ns      13.02 ns      13.02 ns      11.837 ns     11.837 ns       11.837 ns
die area                      6,098,429 um2 6,098,429 um2 6,098,429 um2 6,098,429 um2 4,099,652 um2   4,099,652 um2
``power_mw`` at tt            119.55        121.14        94.92         101.54        104.57          104.57
setup slack, ``ss_100C_1v60`` +0.678 ns     +0.388 ns     +0.388 ns     +0.220 ns     +0.133 ns       +0.133 ns
hold slack, ``ff_n40C_1v95``  +0.090 ns     +0.021 ns     +0.072 ns     +0.097 ns     +0.082 ns       +0.082 ns
clock slew at registers, tt   128.9 ps      140.1 ps      140.1 ps      146.7 ps      124.8 ps        124.8 ps
cells at synthesis            39,950        39,950        42,785        41,872        43,392          42,970
============================= ============= ============= ============= ============= =============== =============

The lock check passed in every run, against the lock beside the clone.
The record check of each configuration found its figures within tolerance of ``runs/signoff.csv``, so releases 1.0 to 1.3 rebuild from this commit with their recorded figures, and the metal ECO with those of *Metal ECO*.
The metal ECO's sign-off read ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 43, and the compact's and the metal ECO's finished DEFs came out identical to those of the builds behind the records.

Not run
-------

CI's ``.ci/run`` is separate from this target. With the metal ECO in it, its first run on a clean clone (commit 347b4d7) failed at the ECO bench on the netlist in Verilator, 11 of 12 runs, which the release's commit runs in the simulator instead (*Metal ECO*, Sign-off).
On a clean clone of the commit that records this release it passed in 29 minutes with an empty ``HOME``, the compact derivative built to its finished layout and the metal ECO on it among its steps. That commit is d626e98; CI ran its tree under the hash 0aede3c, before the message of an earlier commit was reworded.
