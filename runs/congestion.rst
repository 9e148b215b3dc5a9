South-edge congestion
=====================

The trial global route of the detailed placement at commit 0e03ae2 had 8% of the die over 115% of what detailed routing fills, with its peak of 149% at the south edge near x = 828 um and one gcell edge short of tracks.
These runs found the cause and fixed it in the floorplan.
Each one places from the scan swap again (global placement, repair of slew and load, legal placement) and routes it with a fifth of each layer held back, as ``make congestion`` does.

Diagnosis
---------

The congestion map showed horizontal overflow over the whole height of the band from x = 575 to 1330 um, under ``u_pmem2`` and the channel west of it, and vertical overflow in the column channel between the prediction memories.
Only met1 and met3 run east, so the band's 309 um give about 900 horizontal tracks across any vertical cut once a fifth is held back.
We counted the nets whose pins lie on both sides of a cut:

========== ========== ================ ====================
cut x um   nets       of them > 600 um  of them 200-600 um
========== ========== ================ ====================
400        596        143              230
800        1,103      214              426
1,000      936        159              418
1,400      508        66               196
2,000      491        39               178
========== ========== ================ ====================

Two flows meet at x = 800 to 1,000 um.
The column stream's 161 pins spread from x = 60 to 1,436 um, while their registers sit with the assigner near x = 1,000 um (``col_data[0]`` enters at x = 68 um and is registered at x = 1,276 um), so each bit runs east along the band through a chain of repair buffers.
The four prediction memories send port 0 down the column channel between them, and cells placed in that channel at 30% took the vertical tracks these wires need.

Runs
----

=============================================== ============ ========== ============= ================
change, on the netlist of that day              over 115%    peak       edges short   setup, placement
=============================================== ============ ========== ============= ================
none (placement of commit 0e03ae2)              8%           151%       0             -0.05 ns
layer adjustments read by the placer            8%           150%       0             -0.57 ns
routability target 0.8                          8%           150%       2             -0.05 ns
column pins from 20% to 48% of the die          9%           165%       583           -2.04 ns
column pins from 25% to 48%                     8%           131%       0             +0.14 ns
pins 20% to 48%, mouths 60 um deep at 15%       7%           138%       0             -0.27 ns
pins 25% to 48%, mouths 60 um deep at 15%       none         n/a        0             +0.08 ns
pins 25% to 48%, mouths 45 um deep at 20%       8%           146%       0             -0.05 ns
=============================================== ============ ========== ============= ================

Setup is the worst slack before setup repair, with the platform's wire values.
The runs that kept the placer's settings and changed only its congestion aims did not move the peak, since the demand comes from where the pins and macros send the wires and not from the density of cells.

The stages then took the wire resistance of the kit's max extraction rules at ``ss`` (see the flow's README, Corners and wires), which is up to 1.9 times the platform's value.
Placement repaired more paths with it, and the trial route of the new detailed placement showed 12% over 115%, up to 201% at the mouth of the same column channel, with 736 edges short.
With the column channels alone at a lower density the vertical overflow there went away:

=============================================== ============ ======================================
column channel density                          over 115%    gcell edges over the reduced capacity
=============================================== ============ ======================================
30% (as the row channel and margins)            11%          n/a, 347 edges short
10%                                             none         2,732
3%                                              none         2,271
=============================================== ============ ======================================

Fix
---

- The column stream's pins take 25% to 48% of the die width, in bus order, under the input stage and the assigner.
- Each column channel mouth carries a blockage at 15% that reaches 60 um into the band and 30 um past the channel on either side.
- The column channels hold cells at 10%, which leaves room for the address drivers and a few repair buffers.
  The row channel and the margins stay at 30%.

The floorplan check passes on the new floorplan and on every later stage.
On the last recorded flow, the trial route of the detailed placement and of the clock tree has no area over 115% (2,663 and 3,354 gcell edges above the reduced capacity, all within the real tracks).
The stage's own global route ends without overflow, and detailed routing ends with no violation.

What is left: after repair on global routes, 8% of the die stands over 115%, up to 134% at the south edge near x = 1,173 um, which detailed routing cleared.
One placement draw decides these figures, and the pin span, the mouths and the channel density were each judged on one or two draws.
