Compact derivative
==================

The compact derivative is the speed grade's RTL and constraints in a die of 3,038.76 x 1,349.12 um (4,099,652 um2, 2.252:1), built by the whole flow from synthesis on the updated kit (``make compact``, 8 threads, commit ced2a06, in ``build/compact``).
It carries 102 spare islands and keeps the speed grade's ports and pin order.
The whole flow took 281 s from synthesis to GDS.
``signoff run signoff/lpe_compact.toml --record`` judged the finished layout whole: SIGNOFF PASS, 30 checks passed, setup +0.133 ns, hold +0.082 ns, 104.6 mW against the 109.0 mW bound.

Synthesis
---------

The first compact synthesis read ``constraints/compact/lpe_func.sdc``, which sources the speed grade's file, and synthesis may read only from folders that it is given.
It found no clock (SDC-002) and mapped for area, and placement read -12.9 ns.
With the constraint folders given (``SDC_READ_DIRS``) it read the speed grade's clocks and, for the first time at 84.48 MHz, ``lpe_common.sdc`` as well.
The speed grade's own synthesis had never read ``lpe_common.sdc`` (the same warning stands in its log), so it mapped without the driving cells, loads, derates and the 0.75 ns slew limit.
The compact's netlist has 43,400 cells against the speed grade's 41,880, for 2.64 mm2 of cell area with the macros in both.

Floorplan
---------

We started from the plan's widths, channels of 72, 52 and 44 um from the speed grade's crossings and the 100.895 um row channel, and judged each outline at global route.
``scripts/channel_demand.py`` then counted the routes across each channel of the routed trial, and ``scripts/congestion_map.py`` drew the gcell edges over the adjusted capacity (a fifth of each layer held back).

=========================== ============= ============= ===================== ======================== ============
outline                     channels um   band um       crossings 1 / 2 / 3   gcell edges over (final)  edges short
=========================== ============= ============= ===================== ======================== ============
trial                       72, 52, 44    389.44        130 / 115 / 119       1,040 (870)              none
channels from the trial     68, 58, 62    396.34        not counted           1,221 to 1,506 (876 to   none
(row channel 80 um)                                                           1,442)
released                    76, 68, 72    389.44        112 / 116 / 126       506 (405)                none
(row channel 80 um)
=========================== ============= ============= ===================== ======================== ============

The trial's channel 3 was 97% full and its map showed vertical congestion over the whole height of that channel, with horizontal congestion in the band under the prediction memories.
The compact's lanes and their buffers sit under the calibration memories, so channels 2 and 3 carry more than the speed grade's count said.
A row channel of 80 um keeps a third of its tracks free (89 of 265 at its busiest cut) and gives 44 um of width to the channels at the same band height.
The released outline's busiest band cut carried 927 routes, 72% of the band's free tracks, and the congestion map has a few hot spots under ``u_pmem2`` and none in the channels.

.. image:: images/compact_congestion.png

The picture draws no key, so its key is this caption and the README's. In the map (``scripts/congestion_map.py``) each gcell edge of the final global route that uses more tracks than its adjusted capacity, the tracks left once a fifth of each layer is held back for detailed routing, is drawn in red when it runs horizontal and in blue when it runs vertical, purple where both meet.
The brightness is 110 plus 45 for each track over (of 255), so the dimmest red or blue is one track over and full brightness three or more.
The grey-green blocks are the SRAMs, and the dark ground is the rest of the die.

A third outline that took width from channel 2 for the band (44 and 52 um, band 410 um) cleared the band but filled channels 2 and 3 over their whole height (1,958 edges over), which showed that the channels, not the band, were short.

Spare cells
-----------

The first spare stage let the legalizer place the islands. In the narrow channels it carried whole islands up to 230 um off (island 7, from y = 1,023 to 1,254 um), and repair resized 20 of 105 spare flops.
The islands now take free legal sites at once and stay FIRM, and spare flops are kept from repair once stitched.
A second fault put 37 islands in the east margin: rows at macro heights come in pieces between the macros, and the stage kept only the last piece of each row.
On the released layout ``make compact_spare_check`` reads::

    PASS  spares: 102 islands of 12 cells each (conb_1, 2 inv_2, 2 nand2_2, 2 nor2_2, a21oi_2, o21ai_2, mux2_2, buf_4, sdfrtp_1)
    PASS  spares: share 1.85% of the standard-cell area (10,592.7 of 573,229.8 um2, limits 1.50% to 2.50%)
    PASS  spares: island spread 12.7 um at most (spare_9_flop), limit 25 um
    PASS  spares: worst distance 216.8 um Euclidean, u_assign.buffer_rows\[60\]$_DFFE_PP_ to island 25, limit 250 um over 71,886 logic cells

The stage put an island within 127.7 um of every logic cell of the global placement.
Legalization then moved cells of channel 1 by up to 140 um (``u_assign.buffer_rows[60]`` from y = 1,120 to 1,258 um), so the finished layout is held to 250 um.
The 102 spare flops are on the chains (726 flops a chain against 713 in the speed grade), none at a chain end, and the scan flush and reset checks pass on the finished netlist.
Sign-off's structure check passed on the spare cells with no ``[[allow]]`` entry.

Clock tree
----------

=============================== ================= ================= ================= ==================
run                             skew bound, aim   levels            insertion ss      after the tree
=============================== ================= ================= ================= ==================
trial, speed grade's settings   0.15 ns, 0.22 ns  15 to 20          6.53 ns           -0.132 ns
trial                           0.30 ns, 0.22 ns  9 to 12           4.28 ns           +0.097 ns
trial                           0.30 ns, 0.20 ns  10 to 14          4.61 ns           +0.289 ns
released                        0.30 ns, 0.20 ns  11 to 14          4.48 to 4.81 ns   +0.185 ns
=============================== ================= ================= ================= ==================

Insertion figures in this table are the tree builder's own at the tree.
With a bound of 0.15 ns the builder padded the ungated registers against those behind the clock gates, and reported that it keeps about 0.45 to 0.53 ns back for routing, more than either bound, so bounds from 0.20 to 0.30 ns built the same tree.
Sink clusters of 24 or 80 um (9 to 11 levels, 4.82 ns) and a buffer distance of 500 um (14 to 15 levels, 6.07 ns) did not do better on the trial.
On the outline with 68, 58 and 62 um channels the trunk's first two nets ran 1,349 and 1,478 um against 908 and 993 um on the trial, and the extracted insertion rose to 6.26 ns with a skew of 0.51 ns, which lost the assigner's loop.

The finished layout against the speed grade (``make compact_clock_report``, extracted):

=================== ============================ ============================
figure              compact                      speed grade
=================== ============================ ============================
``clk_core`` ss     4.677 to 5.121 ns, mean      4.673 to 4.991 ns, mean
                    4.787 ns, skew 0.444 ns      4.833 ns, skew 0.318 ns
``clk_core`` ff     1.689 to 1.823 ns, mean      1.700 to 1.812 ns, mean
                    1.732 ns, skew 0.133 ns      1.760 ns, skew 0.113 ns
``clk_cfg`` ss      mean 4.854 ns, +0.067 ns     mean 4.931 ns, +0.099 ns
clock buffers       733 and 33, 9 in the chain   15 in the chain
                    behind ``clk_cfg``
=================== ============================ ============================

The speed grade's clock slew of 146.7 ps at tt came from one leaf, ``clknet_leaf_52_clk_core`` (12 registers of ``u_assign.correction`` on a ``clkbuf_8``), whose routed wire was a third heavier than the builder's estimate (57.6 against 43.5 fF at ss).
All 12 pins over 140 ps at tt were on it, and a ``clkbuf_16`` there would have brought it to 99 ps.
The compact's aim is 0.20 ns at ss, and its ECO resizes any ``clkbuf_4`` or ``clkbuf_8`` leaf whose register pins exceed 0.20 ns at ss.
On the released layout the worst register clock pin was 0.214 ns at ss, on a leaf already driven by a ``clkbuf_16``, so there was nothing to resize.

Gates
-----

Stages before the tree add 0.48 ns of setup uncertainty and a 0.20 ns clock transition. The gates read the functional-mode WNS, with ``scan_en`` and ``test_mode`` held at 0 as sign-off times it, because the flow's own timing leaves them free and the recovery paths from ``test_mode`` (never timed by sign-off) read -0.17 ns.

======================================= ========== ========== ============ ===========
run                                     placement  tree       finished ss  ECO
======================================= ========== ========== ============ ===========
trial, skew bound 0.15 ns               +0.066     -0.132     not routed   n/a
trial, 0.30 ns, aim 0.22 ns             +0.132     +0.097     +0.003       n/a
trial, aim 0.20 ns                      +0.132     +0.289     +0.031       +0.031 (1)
channels 68, 58, 62 um                  +0.063     +0.060     -0.018       -0.018
same, port buffers and gates as now     +0.022     -0.106     stopped      n/a
same, 0.1 ns repair margins             +0.019     +0.098     -0.221       -0.237
trial with the released flow            +0.271     +0.230     -0.175       +0.022
released                                +0.035     +0.185     +0.022       +0.022
======================================= ========== ========== ============ ===========

Finished and ECO figures are the flow's, on the scaled extraction at ss. (1) Sign-off read +0.113 ns setup and +0.088 ns hold on that layout (30 checks passed, no record row yet), 103.8 mW and 131.5 ps of clock slew at tt.
The loss from the tree to the finished layout falls on the assigner's loop (``u_assign.correction`` to ``stored_rows``), eight full adders deep, whose launch and capture registers sat on branches up to 0.8 ns apart at ss once extracted.
A setup margin of 0.30 ns on the global routes reached only +0.104 ns there and ended at -0.283 ns extracted, so it was dropped.
The ECO's useful-skew step took the trial's -0.175 ns to +0.022 ns by putting 27 ``stored_rows`` clock pins on 10 leaves behind a ``clkbuf_8`` (their own paths out had +0.72 ns), and found nothing to do on the released layout.
The released layout's hold buffers take 1.30% of the cell area before and after the ECO.

Ports
-----

Setup repair in detailed placement can take the buffer that ``buffer_ports`` put at a pin off again, as it did twice in the speed grade.
Marking the buffers kept straight after ``buffer_ports`` made repair buffer around them instead: on one trial 44 column pins ended 60 to 330 um from their first cell, and ``col_data[35]`` to ``[38]`` broke the 0.75 ns slew limit at the pin.
The flow now lets that repair work and, at the end of detailed placement, puts a ``buf_2`` at every signal pin whose net meets other logic (22 on that trial, 30 on the released layout, where 456 ports then kept their buffer), then keeps each port's buffer and pin net from every later repair.
The compact's ECO had no port buffer to put back, and sign-off's ``port_buffers`` item passed.

Sign-off
--------

``signoff run signoff/lpe_compact.toml -j 8 --record`` on the finished layout of commit ced2a06 (the rows it wrote to ``runs/signoff.csv`` are in 5e21b83) ended::

    PASS  frozen       2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS lpe_compact: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ============================== ==============================
figure                          compact                        speed grade
=============================== ============================== ==============================
die                             3,038.76 x 1,349.12 um,        3,492.32 x 1,746.24 um,
                                4,099,652 um2 (at most 4.1e6)  6,098,429 um2
utilisation                     70.98%                         n/a
setup, worst of both modes      +0.133 ns (ss, func)           +0.220 ns
hold, worst of both modes       +0.082 ns (ff)                 +0.097 ns
``col_`` / ``prof_`` at ss      +1.788 / +4.119 ns             +2.442 / +3.322 ns
``s_axil_`` in / out at ss      +4.322 / +6.159 ns             +5.538 / +6.643 ns
workload power at tt            104.6 mW (109.0), 56.5 mW in   101.5 mW
                                the SRAMs, 14.8 mW of clock
static IR drop                  0.037% (VSS), fed at met5      0.036%
SRAM address pin slew           0.0377 ns at ss, 0.0251 at     0.0374 ns at ss
                                tt, 0.0196 at ff
clock slew at registers, tt     124.8 ps (150)                 146.7 ps
port registers against mean     0.217 ns at ss                 n/a
cells (buffers and ties aside)  42,968; 43,392 at synthesis    41,872 at synthesis
frozen ports and pin order      0 changes                      outline and met5 kept as well
=============================== ============================== ==============================

The port figures are the worst slacks of sign-off's functional timing at ss per interface, read from ``timing/func/ss_100C_1v60/sta.tsv``.
The worst column input path ends at the enable of the input stage's pin clock gate (``col_valid`` to ``u_input.u_pin_clock.u_gate/GATE``).
Own checks on the same layout: ``make compact_spare_check``, ``compact_check_floorplan`` (144 passed), ``compact_scan_flush`` (8 chains of 725 and 726 flops), ``compact_reset_check_netlist``, ``compact_hold_share`` (1.30% before and after the ECO), ``compact_banned_cells`` (none in synthesis, stage and ECO netlists) and ``compact_clock_report`` all passed.

Views
-----

``make compact_views`` wrote the hand-off views of the finished layout into ``build/compact/views``, and ``make compact_model_check`` read them against flat timing::

    ss_100C_1v60   func       910      26   -0.0093  output prof_data[146] max
    tt_025C_1v80   func       910      26   +0.0054  input col_data[12] min
    ff_n40C_1v95   func       910      26   +0.0036  input col_data[12] min
    PASS  0 figures off or missing

``make compact_test_model_check`` failed as it must on the model whose ``col_valid`` arc is 0.5 ns late.

Not run
-------

- No chip-top timing of the compact's models against its flat layout.
- The trunk of the tree is the tree builder's, and its length moved by half between two outlines (see *Clock tree*).
- The spare cells were not used in a trial metal fix.
- Spare flops are all on ``clk_core``. A fix in the ``clk_cfg`` slave needs a spare's clock moved in metal and a look at its chain.
