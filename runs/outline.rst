Outline at 2:1
==============

The outline that the RTL freeze fixed from the standard-cell region alone came to 2,992.76 x 1,243.04 um, 2.41:1, and missed the plan's "about 2:1".
Utilization now counts cells with their scan growth, taps and macros over the core, as sign-off's utilisation does, and the locked limits hold the die area between 5.98 and 6.29 mm2.
These runs built and judged the floorplan at that outline (commits 6576aab and later, RTL of d4b633f).

Derivation
----------

``flow/scripts/floorplan.tcl`` sums the frozen netlist's cells (355,392 um2, with the new address drivers), the scan growth (35,713 um2) and the macros (2,276,308 um2), adds the taps that ``tapcell`` places on the trial core, and sizes the core for 45% at 2:1 on the site and row grid.
The tap area settled on the third pass::

    pass 0: core 3443.10 x 1721.76 um, taps 60430 um2, utilization 46.01%
    pass 1: core 3481.74 x 1740.80 um, taps 62415 um2, utilization 45.04%
    pass 2: core 3483.12 x 1740.80 um, taps 62415 um2, utilization 45.02%

The 670.72 um of spare width went to the column channels in shares of 1, 0.6 and 1 (257.96, 154.78 and 257.96 um), since the outer two hold the SRAM faces that carry the long routes and the middle one faces only slow or tied ports.
The row channel became 100.895 um, the narrowest from 100 um up that keeps both macro rows on the 6.9 um grid, and the band 764.76 um.

Placement
---------

=============================== ================== ==================
figure                          core equals die    core inset
=============================== ================== ==================
band height                     764.76 um          762.04 um
placed WNS at ``ss``            +0.538 ns          +0.765 ns
trial route, gcell edges over   52 (55 tracks)     19 (19 tracks)
utilization after placement     n/a                46.05%
=============================== ================== ==================

Every gcell edge over its adjusted capacity still had free tracks.
The picture of the placement showed each unit gathered under its memories at a density of 0.50: the assigner and input stage in a block under the prediction columns, the fit lanes beside them, and the calibration lanes under the calibration columns, with the west end and the east quarter of the band nearly empty.
The worst placed paths were ``u_input`` to ``u_assign`` (108 endpoints at +0.49 ns after the tree) and the calibration lanes' own multiply stages, not the long channel routes.

Review
------

The review of the changed floorplan (*Design review*, floorplan review) found the core flush with the die, which put the edge rows' ground rail, strap ends and wells up to 0.24 um outside the block on the edge where both neighbours abut.
The core is now inset by 4.6 um at the west and east and 2.72 um at the south and north, and the die is 3,492.32 x 1,746.24 um (6,098,429 um2, 2.000:1).
The review also showed that the address driver pair needs a sharp edge at the predriver (see *SRAM address drivers*, third attempt).

Checks
------

``make check_floorplan`` holds the aspect within 1.95 to 2.05:1, the starting utilization within 44 to 46%, the margins, the row channel and the column channels, and fails on ``tests/cases/aspect_off.facts`` and ``tests/cases/utilization_over.facts``.
At the floorplan of the inset core it reads::

    die 3492.32 x 1746.24 um, aspect 2.000, area 6098429 um2
    utilization (cells, taps and macros over the core) 45.02%
    PASS  aspect 2.000 lies between 1.95 and 2.05
    PASS  utilization 45.02% lies between 44.0% and 46.0%

Not run here: the whole sign-off of this layout, which *Whole sign-off at 2:1* records.
