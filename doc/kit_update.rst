Kit update
==========

The kit update bars a set of standard cells from new designs.
We derive the exact list from the typical Liberty of sky130_fd_sc_hd (``tt_025C_1v80``), keep it in ``eco/banned_cells.txt``, and check every netlist of the flow against it.

Banned cells
------------

The requirements word the rule as follows:

    the foundry bans every dlygate, dlymetal and clkdlybuf cell, every 4-input mux, every drive-1 clock buffer and clock inverter, and the four-input AND-OR and OR-AND gates

A cell name gives the family and, after the last underscore, the drive (``a22o_2`` is family ``a22o`` at drive 2).
The Liberty's footprint is no guide to the family, since the delay cells carry the footprint of ``buf``.
The script therefore takes the family and drive from the name, and the inputs and output function from the Liberty.

============================================== ============================================================ =====
phrase                                         cells (every drive the Liberty holds unless given)            count
============================================== ============================================================ =====
every dlygate, dlymetal and clkdlybuf cell     ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``,     14
                                               ``dlymetal6s2s_1``, ``dlymetal6s4s_1``, ``dlymetal6s6s_1``,
                                               ``clkdlybuf4s15``, ``clkdlybuf4s18``, ``clkdlybuf4s25``,
                                               ``clkdlybuf4s50`` (drives 1 and 2)
every 4-input mux                              ``mux4``                                                     3
every drive-1 clock buffer and clock inverter  ``clkbuf_1``, ``clkinv_1``, ``lpflow_clkbufkapwr_1``,        4
                                               ``lpflow_clkinvkapwr_1``
the four-input AND-OR gates                    ``a22o``, ``a31o``, ``a211o``, ``a2bb2o``                    12
the four-input OR-AND gates                    ``o22a``, ``o31a``, ``o211a``, ``o2bb2a``                    12
============================================== ============================================================ =====

The list holds 45 of the Liberty's 428 cells.
We read the phrases this way:

- A 4-input mux has four data inputs. ``mux2`` and ``mux2i`` have two and are allowed.
- A drive-1 clock buffer or inverter is a ``clkbuf`` or ``clkinv`` family at drive 1, the keep-alive ``lpflow`` ones included, although the flow already bars every ``lpflow`` cell. ``clkinvlp`` comes in drives 2 and 4 only, so none of it is banned. The drive-1 ``clkdlybuf`` cells fall under the first phrase as well and are listed there.
- An AND-OR gate is an ``a...o`` cell, whose output is the OR of AND terms and is not inverted. Four-input means exactly four logic inputs, so ``a21o`` and ``a21bo`` (three) and ``a32o``, ``a41o``, ``a221o``, ``a311o`` and ``a2111o`` (five) are allowed. ``a2bb2o`` inverts two of its inputs before the AND and is still a four-input AND-OR gate.
- OR-AND gates are read the same way, ``o...a`` cells with four inputs and an uninverted output.
- The inverting cells (``a22oi``, ``a31oi``, ``a211oi``, ``a2bb2oi``, ``o22ai``, ``o31ai``, ``o211ai``, ``o2bb2ai``) are AND-OR-INVERT and OR-AND-INVERT gates, which the rule does not name, so they stay allowed.

The last point is the one reading that changes the work.
If the foundry means the inverting gates too, eight more families are banned, and the detailed placement of this writing holds 5,103 instances of them (2,456 ``o22ai_1`` and 1,884 ``a22oi`` among them).

Current netlist
---------------

The netlist of detailed placement at commit dec161d held 3,194 banned instances, and the finished netlist of the frozen design (commit d67278d) holds 4,579 of its 55,613, with the hold buffers' delay cells and the clock tree's drive-1 cells added.
The table gives the first of these.
Synthesis gives all of the AND-OR and OR-AND gates and 10 ``clkbuf_1``, and repair after placement adds the other drive-1 clock buffers and inverters.

===================== ========= ============
phrase                synthesis detailed place
===================== ========= ============
delay cells           0         0
4-input mux           0         0
drive-1 clock cells   10        612
four-input AND-OR     2,257     2,257
four-input OR-AND     325       325
total                 2,592     3,194
===================== ========= ============

The 612 drive-1 clock cells are 533 ``clkbuf_1`` and 79 ``clkinv_1``, nearly all of them put in by repair (575 are named ``rebuffer``), and four of them drive ``scan_out``.
Both the synthesis and the repair steps must therefore take the list as cells not to use.

Checks
------

``make banned_list`` writes ``eco/banned_cells.txt`` from the Liberty with ``scripts/banned_cells.py``.
``make banned_cells`` derives the list again, fails if the committed file differs, and then fails if the netlist holds a listed cell, printing the count of each banned type.
It reads the netlist of the latest stage that wrote one, or ``CHECK_NETLIST``.
``make test_own_checks`` shows it failing on ``tests/cases/banned_cell.v``, which holds one ``mux4_1``, and passing ``tests/cases/allowed_cells.v``.

The ECO
-------

The kit update is closed as an ECO on the signed-off routed database, so that the RTL, the synthesized netlist and the flow's scripts stay as they are and ``make`` still rebuilds the signed-off layout.
``make eco`` starts from ``build/flow/results/finish.odb`` (``ECO_START``), whose DEF is ``final.def``, and from the synthesized netlist ``build/flow/results/synth.v`` (``ECO_SYNTH``), and writes ``build/eco``.
Every step saves its database and reruns only when one of its inputs changes, with the same content stamps as the flow's stages.
The ECO changes no RTL and no test, so it carries no patch.

================ ================================================================= ==============================
step             work                                                              result in ``build/eco``
================ ================================================================= ==============================
kit              banned list from the installed Liberty, scaled extraction rules   ``kit/``
                 and wire model
scale            the signed-off layout timed on the installed and on the scaled    ``reports/eco_scale.txt``
                 rules
swap             every banned instance replaced in place, legalized, touched nets  ``results/eco_swap.odb``
                 routed again
repair           rounds of slew, setup and hold repair on the scaled extraction,   ``results/eco_repair.odb``
                 with the long routes repaired to their target
finish           fill, netlist, DEF, timing on the scaled extraction               ``results/eco.odb``, ``eco.def``, ``eco.v``
gds              the same GDS script as the flow's                                 ``results/eco.gds``
================ ================================================================= ==============================

``make eco`` also copies the synthesized netlist to ``results/synth.v`` for sign-off, and counts the cells and nets that differ from the start in ``reports/eco_changes.txt``.

Kit files at build time
~~~~~~~~~~~~~~~~~~~~~~~

Nothing of the kit is copied into the repository.
The kit step derives the banned list again from the installed typical Liberty with ``scripts/banned_cells.py`` and stops if it differs from ``eco/banned_cells.txt``.
It then writes scaled copies of the kit's OpenRCX rules (``rules.openrcx.sky130A.{min,nom,max}.calibre``) and of the platform's ``setRC.tcl`` with ``scripts/scale_wires.py``.
The factors stand once, in ``WIRE_SCALE`` of ``eco/eco.mk``:

============= ===================
layers        wire capacitance
============= ===================
li1           unchanged
met1 to met3  x 1.15
met4, met5    x 1.08
============= ===================

Each table of the rules file describes a wire on one layer (``Metal N``, where ``Metal 1`` is li1 and ``Metal 6`` is met5), over, under or between others, and each row gives the spacing, the coupling capacitance to the neighbouring wire, the fringe capacitance and the resistance, per unit length.
The script scales the coupling and fringe columns of every ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER`` table by the factor of the table's own layer.
The ``RESOVER`` tables hold resistance alone and stay as they are, as does every resistance.

Capacitance between two layers is scaled with the wire that the table describes.
A met3 wire's capacitance to met4 above it therefore takes 1.15, and a met4 wire's capacitance to met3 below it takes 1.08.
We chose this because the kit update gives capacitance per unit length of the wire on each layer, and the extractor charges each table to that wire, so the factor follows the wire whose length it multiplies.
The other reading, the larger factor of the two layers for every term between them, would raise the terms of met4 and met5 wires towards met1 to met3 by a further 6.5%.

The flow's own wire model, which repair uses for new wires until they are extracted, takes the same factors.
``load.tcl`` scales the platform's capacitance by each corner's factor (1.08 at ``ss``, 0.91 at ``ff``), and the ECO calls the same procedure on the scaled ``setRC.tcl``, so both factors apply.

The script stops on any line it cannot read, on a table whose row count differs from its header, and when a layer to be scaled has no capacitance in the file.

Swaps
~~~~~

Every banned instance is replaced where it stands by an allowed cell, or a small group, of the same function.
Register names do not change, since no banned cell is a register.

============================================ ==========================================================
banned cell                                  replacement
============================================ ==========================================================
``a22o``, ``a31o``, ``a211o``, ``a2bb2o``    ``a22oi``, ``a31oi``, ``a211oi``, ``a2bb2oi`` and an ``inv``
``o22a``, ``o31a``, ``o211a``, ``o2bb2a``    ``o22ai``, ``o31ai``, ``o211ai``, ``o2bb2ai`` and an ``inv``
``mux4``                                     two ``mux2_1`` on ``S0`` and a ``mux2`` on ``S1``
``clkbuf_1``, ``lpflow_clkbufkapwr_1``       ``clkbuf_2`` on a clock net, ``buf_1`` elsewhere
``clkinv_1``, ``lpflow_clkinvkapwr_1``       ``clkinv_2`` on a clock net, ``inv_1`` elsewhere
``dlygate``, ``dlymetal``, ``clkdlybuf``     ``buf`` of the same drive, then hold repair
============================================ ==========================================================

The inverter and the last ``mux2`` take the drive of the banned cell, and the inverting twin takes drive 1 for drives 1 and 2, and drive 2 for drive 4, so that the pair fits near the old footprint.

The twin keeps the old instance's name and inputs, and the inverter is named after it with ``_eco_inv`` and drives the old output net.
Cells of the same pins are swapped in place with ``replace_cell``, and groups are built with OpenDB.
Fillers are taken out first, and every unchanged cell is locked while the new and swapped cells are legalized (``legalize_changes`` of the flow), so that nothing else moves.
The step stops if a banned instance is left or a banned cell has no rule.

Repair
~~~~~~

The repair step runs in rounds as the flow's repair stage does.
Each round extracts both corners of the flow (``ss_100C_1v60`` with the max rules, ``ff_n40C_1v95`` with the min rules) with the scaled rules, times the functional mode with the test inputs held at 0, and repairs what misses:

- slew with ``repair_design`` and a 20% margin on the limits;
- setup with ``repair_timing -setup`` and a margin of 0.02 ns;
- the long routes, see below;
- hold last, with a margin of 0.10 ns at both corners.

Every repair has the banned cells and the flow's ``DONT_USE`` as cells not to use, so hold is padded with plain buffers and sizing.
The hold margin is twice the flow's repair stage's, because sign-off's extraction put some gated clocks' arrivals at ``ff`` up to 0.13 ns later than the flow's, and 0.05 ns left four scan links under sign-off's hold (*Kit-update ECO on the d67278d layout*).
Hold buffers are named ``hold`` and a number, which ``scripts/hold_share.py`` counts, and the delay cells of the signed-off layout keep these names as buffers.
The rounds end at the first one that finds nothing to mend, and at most after 10.

The long routes are the paths that cross the channels between the SRAM columns:

- the calibration data from port 1 of the north-east SRAMs (``u_cmem0`` to ``u_cmem2`` and ``g_cmem3.u_cmem3``) to their read registers, on through the lanes (``g_cal``) and the packer (``u_pack``) to the ``prof_*`` pins;
- the column stream from the ``col_*`` pins to the input registers (``u_input``) and on into the assigner (``u_assign``).

Each is timed stage by stage.
A stage with less than 0.5 ns of setup slack at ``ss`` gets a path delay of the clock period less 0.5 ns for the round, so that setup repair buffers and sizes it up to 0.5 ns, about what the slowest of them had before the kit update.
The round checks that the exception takes exactly 0.5 ns off the stage's slack, so that it can never loosen a check, and takes it back after the repair.

Reroute
~~~~~~~

Before its edits, a step records the pins, masters, places and orientations of every signal net.
After legalization, the wires of each net whose record changed are destroyed (``odb::dbWire_destroy``), the incremental global route that was opened before the edits is closed, and the router finishes the touched nets.
Antenna repair and detailed routing then alternate, up to three times, until ``check_antennas`` finds nothing, and the step fails on any router or antenna violation left.
The finishing step fills the rows again and connects the supplies.

What the ECO keeps
~~~~~~~~~~~~~~~~~~

``signoff/lpe_eco.toml`` includes the locked limits unchanged and adds the ECO's corners and its ``[frozen]`` table, whose start is the signed-off ``final.def``:

================= ================================================================================
kept              why
================= ================================================================================
``ports``         the chip top sees the same block
``pins``          pin shapes stay, so the abutting front end and formatter need no change
``pin_order``     the same edges and order for the column and profile streams
``outline``       die and core as signed off
``clock_tree``    no banned cell of the layout drives a clock net, and locked cells keep their places
met5 and via4     signals route on met1 to met4, so these layers hold the supply grid alone
================= ================================================================================

The ECO changes the netlist, the placement of new and swapped cells, and the wires of touched nets on met1 to met4, so ``netlist``, ``logic``, ``placement`` and ``base_layers`` are not kept.
``logic`` in particular allows sizes, buffers and inverter pairs only, and a twin with its inverter is neither, so the equivalence check of sign-off stands for it.
The table lists no exception, since the ECO of the d67278d layout kept all of these (*Kit-update ECO on the d67278d layout*).
A banned cell on a clock net would become a ``clkbuf_2`` or ``clkinv_2`` and break ``clock_tree``, and such cells would then be listed under ``except`` with that reason.

Checks of the ECO
~~~~~~~~~~~~~~~~~

=========================== ========================================================================
target                      check
=========================== ========================================================================
``eco_banned_cells``        ``scripts/banned_cells.py`` on ``build/eco/results/eco.v`` (``ECO_NETLIST``), against the list of the installed Liberty
``eco_hold_share``          ``scripts/hold_share.py`` on ``build/eco/results/eco.def`` (``ECO_DEF``), hold buffers under 8% of the cell area
``test_eco_checks``         both targets on their bad inputs, the kit step on a stale banned list, and the wire scaler on a rules file with an unknown line and on one without met5, each expected to fail
=========================== ========================================================================
