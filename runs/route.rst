First routed layout
===================

These runs took the placement of *South-edge congestion* and the tree of *Clock tree* through routing, the ECO stage and finishing, and judged each layout with sign-off's timing checks (``signoff run signoff/lpe.toml --only slack,electrical,clocks,sdc,constrained,exceptions``).

Repair on global routes
-----------------------

The first route stage repaired setup on global routes with the whole design open to repair.
It resized 21,917 cells, inserted 388 buffers and 962 hold buffers, and the incremental route then overflowed (up to 353% in the east margin, 1,542 nets across an edge that had 1,211 tracks), so the stage stopped.
New cells had gone to free sites in the channels and margins, since every other cell was locked.
With the wires taken from the kit's max rules and the column channels at 10%, the placement came to routing with more slack, and the same repair left the route with no overflow.
Detailed routing went from 18,965 violations to none in five passes, and antenna repair left none.

Sign-off's timing checks
------------------------

=============================== ============ ============ ============ ============ ============ ============
item                            first        port         ECO hold     ECO in       chains end   address
                                layout       buffers,     margin,      rounds       on reset     nets kept,
                                             ``clkbuf_4`` whole run                 flops        ECO judged
=============================== ============ ============ ============ ============ ============ ============
setup slack                     +0.214 ns    +0.075 ns    +0.078 ns    +0.109 ns    +0.167 ns    +0.051 ns
hold slack                      +0.075 ns    -0.009 ns    +0.073 ns    +0.078 ns    +0.095 ns    +0.092 ns
pins over 0.75 ns at ``ss``     33           1            14           0            see below    0
worst of them                   1.408 ns     0.841 ns     1.278 ns     none         1.093 ns     none
SRAM pins over 0.04 ns, ``ss``  109          109          108          108          108          108
ports with no buffer            28           0            0            0            0            0
clock pins over 150 ps, ``tt``  13           0            0            0            0            0
=============================== ============ ============ ============ ============ ============ ============

The first layout failed three ways.
The ``clk_cfg`` chain drove its tree through a ``clkbuf_2`` (1.408 ns of slew, see *Clock tree*), 28 outputs of ``u_pack`` met their registers with no buffer, and 13 register clock pins had more than 150 ps at typical.
Port buffers in detailed placement, a ``clkbuf_4`` chain and a slew target of 0.16 ns cured these.

On extracted wires the route left 100 nets over the slew limit that the global-route estimate had not shown, with a 20% margin already taken at global route.
A single ECO round repaired them, but its own new nets were routed longer than it had estimated, and sign-off still found 14 pins over, up to 1.278 ns.
The ECO stage then ran three rounds, each on fresh extraction (100, 15 and 8 nets repaired), after which neither the flow's extraction nor sign-off found a pin over the limit.
On the next placement the third round's own edits left a buffer driving 229.5 fF through a detour near the mouth of the first column channel (1.782 ns of slew at ``ss``), which no round judged.
The stage now runs up to five rounds and ends only at a round that finds nothing to mend; on the last layout the fifth round found no slew violation.

The hold miss of the second layout was one endpoint, ``col_data[98]`` into ``u_input.pin_data[98]`` at ``ff_n40C_1v95``, by 9 ps where the flow's extraction gave +12 ps.
The ECO stage pads hold at endpoints under 0.05 ns since then.

Until the ECO stage read the functional constraints, its setup repair chased paths from ``test_mode`` into the reset and bypass logic, which sign-off holds at 0 and does not time.

On the layout whose chains end on reset flops, sign-off counted 110 pins over a limit at ``ss`` without splitting them by limit, and the worst at 0.75 ns was 1.093 ns on a buffer of the ECO's third round.
On that layout hold repair on global routes put ``clkbuf_1`` cells between the ``inv_16`` drivers and four address pins of ``u_cmem0``, and the address slew there rose to 0.137 ns at typical.
The nets from each address driver to its pin are now dont_touch from the clock tree on, and the floorplan check's rule that every address pin has its own inverter passes at every stage.

Whole sign-off
--------------

The whole run on the third layout passed 26 checks, DRC, LVS, routing, antenna, placement, equivalence, power (122.66 mW) and IR drop among them.
These failed, and none of them is the layout's:

- ``electrical``: the SRAMs' address pins against the 0.04 ns limit of the kit's Liberty (108 pins at ``ss``, worst 0.132 ns on ``u_pmem2.u_macro/addr0[1]``), which the constraints hold to 0.75 ns and which sign-off takes only with a ``[[timing.macro_pin]]`` entry;
- ``structure``: the three lockup latches, the constant outputs ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, and eight unread inputs, none of them under ``[[allow]]``;
- ``crossings``: the two reset synchronizers, with no ``[[crossing]]`` entry;
- ``record``: ``runs/signoff.csv`` has no row for ``lpe`` yet.

The ``antenna`` check passed but noted that the SRAM inputs were not checked, since sign-off reads the kit's LEF without the gate area that the flow's copy adds.

The last layout had the timing groups alone.
While it was built, the working tree's ``rtl/lpe_sram.sv`` gained a ``buf_8`` ahead of each address inverter, and synthesis ran again on it, so ``files.synth`` no longer matches the layout and a whole run would compare unlike netlists.
The next synthesis of that RTL also stops at the scan stitch, whose chain 2 then has no flop with a reset at all.
