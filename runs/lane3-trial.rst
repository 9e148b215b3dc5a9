Three-lane trial layout
=======================

The three-lane derivative's RTL copy (``make lane3_rtl``) went through the flow on the updated kit at 13.02 ns, with spare cells, to a global route of the clock tree's database with the flow's repair.
Eight floorplans were placed, and the seventh is the die of 2,953.66 x 1,207.68 um (3,567,076 um2, 2.446:1) that the specification derives (*Three-lane floorplan*), to be held to at most 3.64 mm2.
Its placement meets setup by +0.907 ns with the tree's derate allowed for.
After the tree, the global route with repair meets setup by +0.211 ns at ss and hold by +0.114 ns at ff, and leaves 118 gcell edges over the adjusted capacity and none over the full capacity, at 70.94% utilization.
Every layout figure comes from ``build/lane3/synth`` at the commit named, with 8 threads.
The final outline was rebuilt from an empty folder at commit 1fb2f5f (``make lane3_place_detail lane3_place_gate lane3_congestion lane3_cts``, then ``make lane3_congestion LANE3_STAGE=cts``), and its reports and placed DEF came out byte for byte as before.
The inputs of its stages are the same at every later commit but run 8's, whose change the next commit undid, and a clean clone of commit 8258a07 (``make eco_kit lane3_rtl lane3_place_detail lane3_place_gate lane3_check_floorplan lane3_spare_check lane3_route_global``, 54 s) gave the same placed DEF and the same timing at global route.
Synthesis took 9 s, the stages to the tree 29 s and the global route 13 s.

Synthesis
---------

The derivative's netlist has 39,447 cells, against the 37,216 of the first synthesis study on older RTL and the 40,000 expected with the ECOs' logic.
Synthesis estimates that it meets 13.02 ns with 0.08 ns to spare.
We compared it with the speed grade's own synthesis (``make fast_synth``) and with the derivative's RTL synthesized at four lanes (``make lane3_synth_four``), which has the same RTL and constraints.
Cells and registers are counted by unit with ``make lane3_units``, ``lane3_units_four`` and ``lane3_units_fast`` (``scripts/unit_cells.py``, commit 1fb2f5f).
Synthesis names most gates afresh, so a gate counts to the unit that most of its loads belong to.
Area is the logic's, without the macros.

=========================== ======================= ======================= =======================
unit                        speed grade, 4 lanes    derivative, 4 lanes     derivative, 3 lanes
                            cells / regs / um2      cells / regs / um2      cells / regs / um2
=========================== ======================= ======================= =======================
input stage                 980 / 441 / 12,374      979 / 442 / 12,515      1,278 / 479 / 14,881
line assigner               21,382 / 766 / 137,742  21,746 / 766 / 140,320  22,024 / 766 / 143,351
fit lanes                   4,754 / 1,848 / 56,981  4,706 / 1,848 / 56,870  3,542 / 1,386 / 42,628
join                        3,293 / 600 / 26,786    3,064 / 600 / 27,011    2,967 / 606 / 26,873
calibration lanes           8,224 / 1,096 / 78,194  7,977 / 1,096 / 77,327  6,007 / 828 / 58,699
packer                      412 / 226 / 6,636       419 / 226 / 6,654       825 / 361 / 11,111
configuration               2,208 / 585 / 23,563    2,207 / 586 / 23,578    2,257 / 586 / 23,656
SRAM wrappers               621 / 136 / 9,996       630 / 136 / 10,080      541 / 102 / 8,303
reset synchronizers         6 / 6 / 150             6 / 6 / 151             6 / 6 / 151
total                       41,880 / 5,704 /        41,734 / 5,706 /        39,447 / 5,120 /
                            352,422                 354,504                 329,654
=========================== ======================= ======================= =======================

The SRAM wrappers' cells include the macros (eight, or seven at three lanes).
One lane less takes 586 registers and 24,850 um2 (7.0%) off, since the lanes shrink by a quarter.
The packer and the input stage grow at three lanes, by 135 and 37 registers, for the three-slot beats and the three-cycle column spacing.
The speed grade differs from the four-lane derivative by the metal ECO's logic and by its constraints (11.837 ns, without ``lpe_common.sdc``), which together move the totals by less than 1%.

Floorplan
---------

The first outline was the compact's arrangement without ``u_cmem3``, on a core of 3,029.56 x 1,253.92 um.
Its global route ended with congestion.
By the router's summary 15% of the die asked for more than detailed routing can fill, up to 302% near (2,967, 304) um, and 10,953 gcell edges were short of free tracks.

.. image:: images/lane3_first_congestion.png

The map shows vertical congestion in channels 2 and 3 and the east margin over the lower macro row, and horizontal congestion in the band under ``u_pmem2``.
The placer had put logic into the empty slot north of ``u_cmem1``, and its routes to the band ran down both channels, which carried 182 and 268 routes against 187 and 199 free tracks.
The band under the prediction memories carried 1,157 routes at its busiest cut, 116% of its tracks, because the assigner and the input stage had only the band.

The fix follows the data flow.
The lower slot of the second column, over the column pins, is left to the input stage and the assigner, the four prediction memories stand round it, and the calibration copies stand east of it.
On the same outline this took the gcell edges over the adjusted capacity from 12,273 to 45 and placement from +0.464 to +0.978 ns.
We then sized the channels from their crossings and took the rest out of the band, judging each outline at global route of the placement (``make lane3_place_detail lane3_congestion lane3_congestion_map lane3_channel_demand``).

======= ========= ============= ========= ============ ======= ========== ============== ============ ===============
run     commit    channels um   band um   die um2      aspect  placed WNS edges over     band cut     channels used
======= ========= ============= ========= ============ ======= ========== ============== ============ ===============
1       d60a1e7   76, 68, 72    299.74    3,826,893    2.413   +0.464 ns  12,273 (1)     1,157 (116%) 51, 97, 135%
                  (compact)
2       a3cf84d   76, 68, 72    299.74    3,826,893    2.413   +0.978 ns  45             690 (63%)    43, 26, 24%
3       8b50350   56, 40, 40    244.54    3,572,076    2.449   +0.845 ns  91             632 (78%)    55, 28, 53%
4       5aa7b5d   52, 36, 36    216.94    3,477,505    2.495   +0.825 ns  325            667 (93%)    46, 83, 66%
5       4f3f5a5   52, 44, 36    223.84    3,510,838    2.485   +0.803 ns  145            658 (80%)    46, 68, 57%
6       ea57f20   48, 48, 36    223.84    3,510,838    2.485   +0.577 ns  544            655 (89%)    53, 77, 61%
7       3ceb481   52, 44, 36    244.54    3,567,076    2.446   +0.907 ns  72             623 (77%)    46, 29, 54%
8       3a2fa35   52, 44, 36    244.54    3,567,076    2.446   +0.930 ns  159            667 (82%)    50, 40, 44%
                  (2)
======= ========= ============= ========= ============ ======= ========== ============== ============ ===============

Placed WNS is the functional worst setup slack at ss with the allowance of 0.48 ns (``make lane3_place_gate``).
Edges over are the router's own count of gcell edges over the capacity with a fifth of each layer held back, and every run from 2 on had free tracks on all of them. (1) The count of the congestion report, since run 1 ended with congestion. (2) ``u_cmem0`` at R180.
Crossings are counted on the guides (``scripts/channel_demand.py --guides``), at the busier macro row of each channel.
On the compact's released placement the same count gave 128, 110 and 118 crossings against 112, 116 and 126 routed wires, and 1,152 against 927 at the band's busiest cut, with 319 edges over.

Runs 4 to 6 lowered the band to 217 and 224 um, which the aspect of 2.5:1 allows at this width.
The band then filled from end to end, and the routes it could not carry went up channel 2 between ``u_pmem2`` and ``u_pmem3`` (86, 84 and 105 crossings, against 13 on the higher band).
Run 6 differed from run 5 only by 4 um moved from channel 1 to channel 2, and its assigner spilled further west under ``u_pmem0``, which took the edges over from 145 to 544.
That spread is what the higher band of run 7 buys back.
Of the 720 nets that cross x = 650 um in run 6's band, 566 are the assigner's own, by the unit map's attribution.

.. image:: images/lane3_congestion.png

The map of run 7 (``scripts/congestion_map.py``, ``make lane3_congestion_map``, commit 3ceb481) has a short column of horizontal congestion at x = 670 to 690 um under the east end of ``u_pmem0``, where the assigner's rows leave the bay, a few vertical spots where the bay meets the band, and a few horizontal ones under the east edge of ``u_cmem0``.
Its legend is the compact's (*Compact derivative*), and the map of run 1 above is drawn the same way.

.. image:: images/lane3_units.png

The picture (``scripts/unit_map.py``, ``make lane3_unit_map``, commit 3ceb481) draws run 7's placed cells by unit: the assigner in red, the input stage white, the fit lanes green, the join yellow, the calibration lanes blue, the packer pink, the configuration cyan and the SRAM wrappers' cells orange and violet, over the macros in grey.
The assigner fills the west of the bay and the band below it, and spills under ``u_pmem0``.
The configuration unit sits in the east of the bay between the assigner and the lanes.
The join lies under ``u_cmem0``, and the three calibration lanes gather round the mouth of channel 3, into which all three copies turn their port-1 address pins (register medians at x = 2,334, 2,654 and 2,479 um for lanes 0 to 2), each with part of its registers in the bay beside the configuration unit.
Lanes 1 and 2 lie under the ``dout1`` pins of ``u_cmem1`` (x = 2,378 to 2,765 um), and ``u_cmem2``'s ``dout1`` reaches lane 2 down channel 3.
Lane 0 lies about 300 um east of ``u_cmem0``'s ``dout1`` pins (x = 1,651 to 2,037 um) and 150 um from its port-1 address face.
Run 8 turned ``u_cmem0`` to R180, so that its port-1 address pins face channel 2, to draw lane 0 under it.
Lane 0 stayed beside the other lanes and the join (x = 2,271 um), which hold it more than its copy's pins do, and the edges over rose to 159, so the outline keeps MX.

Outline
-------

Run 7's outline is the one proposed, and the derivation is in the specification.
``make lane3_check_floorplan`` on its placement::

    utilization (cells, spares, taps and macros over the core) 69.93% in a die of 3567076 um2
    PASS  aspect 2.446 lies between 2.0 and 2.5
    PASS  die area 3567076 um2 is at most 3640000 um2
    134 passed, 0 failed

At the floorplan it reads 67.39% with the spare cells still to come.
The bound of 3.64 mm2 leaves one band step of 8 rows above the outline, which holds about 7% more cells at the placement density, for the derivative's own RTL fixes and for what the trial did not reach.
A band two steps lower (runs 5 and 6) still routed globally with free tracks on every edge, but its spread between two placements was too wide to plan on.
The check fails on a die grown past the bound and on a prediction memory moved into the bay (``tests/cases/lane3_area_over.facts``, ``lane3_slot_filled.facts``).

Spare cells and scan
--------------------

The islands follow the compact's plan, and every island within 130 um of a ``clk_cfg`` register has its flop on ``clk_cfg``.
``make lane3_spare_check`` on run 7's placement::

    PASS  spares: 88 islands of 12 cells each (conb_1, 2 inv_2, 2 nand2_2, 2 nor2_2, a21oi_2, o21ai_2, mux2_2, buf_4, sdfrtp_1)
    PASS  spares: flops, 88 spare flops with D and RESET_B tied or as the change list connects them, CLK, SCE and SCD on clock and scan nets, Q loaded (13 on clk_cfg, 75 on clk_core)
    PASS  spares: share 2.03% of the standard-cell area (9,138.8 of 449,411.0 um2, limits 1.50% to 2.50%)
    PASS  spares: worst distance 157.3 um Euclidean, load_slew15640 to island 73, limit 250 um over 53,369 logic cells

The spare stage put every one of the 86 ``clk_cfg`` registers within 104.9 um of a ``clk_cfg`` spare flop.
Five of the eight chains change clock once, each behind one lockup latch, and ``make lane3_check_floorplan`` passed its rule that every change of clock has a latch.
The spare check now takes the clocks that spare flops may use (``--clock``) and fails a flop on ``clk_cfg`` without it (``tests/cases/spare_flop_cfg_clock.def``).
With ``SPARE_CFG_REACH`` at its default of 0 the spare stage is unchanged: the compact's ``spares.odb`` and ``spares.def``, rebuilt with the changed stage (``make compact_spares``), are byte for byte those of the signed-off build.

Clock tree
----------

``make lane3_cts`` built the tree on run 7's placement with the compact's tree settings::

    clk_cfg delayed by 12 buffers from 2.143 to 4.604 ns, clk_core at 4.603 ns
    functional worst setup slack 0.617 ns

By the tree builder's own figures ``clk_core`` reaches its registers at 4.34 to 4.71 ns at ss, with a skew of 0.375 ns, a slew of 0.197 ns at most and 14 levels.
A tenth of its mean insertion delay is 0.45 ns, within the allowance of 0.48 ns, and placement lost 0.29 ns to the tree.
Hold after the tree is +0.098 ns at ff.
A trial global route of the tree's database left 97 gcell edges over the adjusted capacity, with the band's busiest cut at 617 routes (76%) and the channels at 48%, 34% and 55%.

Global route
------------

``make lane3_route_global`` (``lane3/route_global.tcl``, commit 544cb4f) routes the tree's database globally with the route stage's repair and antenna repair, and stops before detailed routing.
By the router, 118 gcell edges exceed the adjusted capacity by 123 tracks, and all have free tracks.
Its timing report reads::

    corner ss_100C_1v60 setup 0.211 ns, TNS 0.00 ns, hold 0.502 ns, TNS 0.00 ns
    corner ff_n40C_1v95 setup 3.922 ns, TNS 0.00 ns, hold 0.114 ns, TNS 0.00 ns
    antenna violations on global routes 0

Setup lost 0.41 ns from the tree to the global routes, and its worst path runs from ``u_input.col_use_memory`` into the assigner's distances.
Repair upsized 12,223 cells and added 861 hold buffers, and the 136 antenna violations of the first route were mended.
Utilization is 70.94%, the band's busiest cut carries 622 routes (77%) and the channels 50%, 35% and 55% of their tracks.
The spare check passes on this layout with a worst distance of 193.4 um, and hold buffers take 1.32% of the cell area (``make lane3_spare_check lane3_hold_share LANE3_STAGE=route_global``).

.. image:: images/lane3_route_congestion.png

The map of this route (``make lane3_congestion_map LANE3_STAGE=route_global``) has the same short column under the east end of ``u_pmem0`` and a few more vertical spots inside the bay.

Sign-off
--------

``signoff run signoff/lpe_3lane.toml --early build/lane3/synth/results/place_detail.def`` on run 7's placement at commit 3f9e9e4 gave SIGNOFF PARTIAL with lock, constrained, exceptions, sdc and the tap rule passed.
The configuration and the copy's design record named the compact's 84.48 MHz constraints before that commit, and now name ``constraints/lane3/lpe_func.sdc``.

Not run
-------

- No detailed routing, ECO, GDS or whole sign-off, so slack on extracted wires, hold at the finish, antennas after detailed routing and DRC are unknown.
- The placement's worst setup over all modes is -0.132 ns on recovery paths from ``test_mode``, which sign-off does not time; the functional figure is the gated one.
- Channel and band counts come from the guides of a global route, whose calibration on the compact rests on one layout.
- Each outline was placed once. Runs 5 and 6 show how far one placement can move another's congestion, and no outline was placed with other seeds.
- Lane 0 is not placed under its copy, and no placement region was tried to hold it there.
- The locked bench was not run on the derivative's copy in this work, and equivalence of its netlists was not checked.
- The tools' README does not yet list the trial's steps.
