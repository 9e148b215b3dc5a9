RTL freeze
==========

The RTL is frozen at commit 862075f, the last change being the buffer ahead of each SRAM address driver that sign-off's electrical check called for.
From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

Synthesis at freeze
-------------------

``make synth`` at ``ss_100C_1v60`` with the functional constraints, four lanes:

================================== ===================
figure                             value
================================== ===================
cells (macros included)            39,956
registers                          5,696
SRAM macros                        8
standard-cell area                 353,724 um2
scan growth expected               35,709 um2
taps in the band                   23,332 um2
================================== ===================

Outline
-------

The standard-cell region that 45% gives is ``(353,724 + 35,709 + 23,332) / 0.45 = 917,256 um2``.
Across the core width of 2,992.76 um, set by the four macro columns, the channels and the margins, that is a band 306.5 um high.
The floorplan rounds the band up to 308.81 um, the next height at which the top edges of both macro rows fall 0.8 to 1.5 um above a 6.9 um line, which routes clean over the SRAMs.
The macro block above the band is 934.23 um high.

================================== ======================================
figure                             value
================================== ======================================
core and die                       2,992.76 x 1,243.04 um
die area                           3,720,120 um2
aspect                             2.41:1
utilization of the band, floorplan 44.66%
================================== ======================================

The aspect misses the plan's "about 2:1, at most 2.3:1".
An outline of 2.3:1 at this width needs a core 1,301 um high and a band of 367 um, which is 37.6% utilization, or 0.49 mm2 of cells, taps and scan growth at 45%.
Both the cell count and the macro block are set, so we keep 45% and list the aspect as open.
The outline can join the limits as a goal on ``die_area_um2`` of 3,720,120 um2.
