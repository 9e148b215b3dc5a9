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
