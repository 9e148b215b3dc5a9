Integration notes
=================

``lpe_top`` is a hardened block on sky130A hd cells with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
The macros take the north of the block, the logic a band along the south edge, and every signal pin lies on the south or west edge.
Signals route on met1 to met4 inside the block, and the supply pins ``VDD`` and ``VSS`` are horizontal met5 straps, 1.6 um wide at a 27.2 um pitch.
The LEF abstract blocks met1 to met5 over the whole outline, so the chip top routes nothing across the block and joins its supply only at the met5 straps.

The hand-off views of release 1.1 are written from the layout after the power ECO, which gates the SRAM port clocks.
Figures below name the run that made them: the signed-off layout is that of the flow of commit 6818cdb, 3,492.32 x 1,746.24 um, the ECO layout is the kit-update ECO of it (``make eco`` at commit 61ec4a6), and the power ECO layout is the power ECO of the ECO layout (``make power_eco`` at commit 7633392).
Both ECO layouts are timed on the kit update's scaled wire capacitance.

Clocks
------

============ ========= ================================================== ===========
pin          frequency source                                             active edge
============ ========= ================================================== ===========
``clk_core`` 76.8 MHz  chip clock, 13.02 ns                               rising
``clk_cfg``  38.4 MHz  ``clk_core``'s source divided by two outside the   rising
                       block, rising edges aligned with ``clk_core``
============ ========= ================================================== ===========

The rising edges of ``clk_core`` and ``clk_cfg`` must reach their pins within 0.15 ns of each other, early or late, at every corner.
The block's constraints add this figure to the uncertainty between the two clocks, 0.40 + 0.15 = 0.55 ns for setup and 0.05 + 0.15 = 0.20 ns for hold, so the paths between the clocks inside the block are signed off for that phase error.
The chip top must check the limit itself, because the timing models do not show the register paths between the two clocks.

In scan shift both clock pins carry the 20 MHz scan clock in phase.
Clock gates inside the block (``sdlclkp`` with the test enable on ``scan_en``) are open throughout shift.
From release 1.1 each SRAM port clock has a gate of its own beside the macro, so a macro port sees an edge only in a cycle in which it reads or writes, in the cycle after an access on the calibration macros, and through a core reset.
The gate adds its delay to the macro clock pins and to nothing else in the tree.

Insertion delay and skew
------------------------

Each timing model carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core`` and ``clk_cfg``, tabled against the transition at the pin, so a top that reads the models sees the block's insertion delay at every corner and can balance its own tree to it.
No separate file of insertion delays is written.
At a pin transition of 0.08 ns the models give (rising edge):

============ ============================ ============================ ============================
corner       ``clk_core`` power ECO (ns)  ``clk_core`` ECO (ns)        ``clk_cfg`` power ECO (ns)
============ ============================ ============================ ============================
ss_100C_1v60 4.989 to 5.731               4.986 to 5.387               5.134 to 5.240
tt_025C_1v80 2.722 to 3.100               2.720 to 2.939               2.791 to 2.850
ff_n40C_1v95 1.793 to 2.035               1.792 to 1.948               1.849 to 1.891
============ ============================ ============================ ============================

The latest ``clk_core`` sinks of the power ECO layout are the macro clock pins behind their gates.

``make clock_report`` gives the arrival at every register clock pin, with the constraints' ``clkbuf_8`` driving each clock pin.
The port registers are those that launch to or capture from a data port.
On the power ECO layout (``make clock_report_power``, on the ECO's extraction with the scaled rules) it reads:

============ ============ =========== ============== ========== ==================================
clock        corner       mean (ns)   range (ns)     skew (ns)  port registers, furthest from mean
============ ============ =========== ============== ========== ==================================
``clk_core`` ss_100C_1v60 5.297       5.141 to 5.535 0.394      345, 0.156 ns
``clk_cfg``  ss_100C_1v60 5.211       5.143 to 5.248 0.105      85, 0.069 ns
``clk_core`` ff_n40C_1v95 1.910       1.836 to 1.991 0.155      345, 0.076 ns
``clk_cfg``  ff_n40C_1v95 1.866       1.840 to 1.882 0.042      85, 0.026 ns
============ ============ =========== ============== ========== ==================================

Inside the block ``clk_cfg`` arrives 0.086 ns before ``clk_core`` at ss and 0.044 ns before it at ff.
The registers' figures are within 5 ps of the ECO layout's (``make clock_report_eco``).
The SRAM clock pins arrive after their gates:

============ ============================== ==============================
corner       SRAM clock pins, power ECO     SRAM clock pins, ECO layout
============ ============================== ==============================
ss_100C_1v60 5.506 to 5.883 ns              5.212 to 5.538 ns
ff_n40C_1v95 1.973 to 2.078 ns              1.883 to 1.980 ns
============ ============================== ==============================

So the gates put the macro clock pins 0.29 to 0.35 ns later at ss and about 0.1 ns later at ff, up to 0.586 ns after the register mean at ss.
The macros' input hold and read-data setup inside the block were signed off with that delay.
The signed-off layout before the ECO gave a ``clk_core`` mean of 5.033 ns at ss and 1.822 ns at ff on the kit's own rules (``make clock_report CLOCK_STAGE=finish``, 6818cdb).
The neighbours on the two streams should have their registers clocked near the mean arrival of ``clk_core``, since the port budgets below count from it.
``make signoff`` writes the same report for the ECO layout into ``build/eco/reports/eco_clocks.txt``.

Resets
------

=============== ============ ====================================================================
pin             active       reaches
=============== ============ ====================================================================
``rst_core_n``  low, async   ``u_core_reset`` in ``clk_core``: datapath, frame state, counters
``rst_cfg_n``   low, async   ``u_cfg_reset`` in ``clk_cfg`` (AXI slave) and ``u_link_reset`` in
                             ``clk_core`` (registers and the core end of the handshake)
=============== ============ ====================================================================

Both resets may be asserted asynchronously, at any time, and are released through two-stage synchronizers inside the block, so the chip needs no synchronizer of its own.
From release 1.5 the block takes the core and link resets into its logic at the second ``clk_core`` edge after the pin falls (the third for the link registers), and the AXI slave's at once.
A reset pulse must last at least two ``clk_cfg`` cycles (52.08 ns) with both clocks running, so that the block sees it.
The assertion path from each pin is bounded at 6.5 ns in the functional constraints and 10 ns in shift, and has no hold or removal check at the pins.
``test_mode`` bypasses the synchronizers, so in test modes both resets act straight from their pins.

Pins
----

Every signal pin is a single shape on the die edge, met2 on the south edge and met3 on the west edge.
``flow/pin_order.tcl`` places each group over a share of the die width (south edge) or of the logic band's height (west edge), and ``make views`` lists the column and profile pins in bus order with their edge, position and layer in ``lpe_pin_order.txt``.
Positions on the signed-off and ECO layouts, which share their pins, in um from the south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 20 24

   * - ports, in order
     - edge
     - layer
     - span (um)
     - direction of the order
   * - ``col_valid``, then ``col_data[0]`` to ``col_data[159]``
     - south
     - met2
     - 875.6 to 1,673.7
     - west to east
   * - ``prof_valid``, then ``prof_data[0]`` to ``prof_data[175]``
     - south
     - met2
     - 1,820.5 to 3,418.0
     - west to east
   * - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``test_mode``
     - west
     - met3
     - 35.7 to 223.4
     - south to north
   * - ``rst_core_n``, ``rst_cfg_n``, ``clk_core``, ``clk_cfg``
     - west
     - met3
     - 260.1 to 311.8
     - south to north
   * - ``s_axil_*``, the write channels, then the read channels, as ``flow/pin_order.tcl`` lists them
     - west
     - met3
     - 344.4 to 730.0
     - south to north

The front end abuts the column pins and the formatter abuts the profile pins.

Port budgets
------------

The budgets are the functional mode's input and output delays.
Each counts from the clock's arrival at a reference register inside the block, the one nearest the mean arrival of its clock, so a neighbour clocked at that mean has the whole budget for its own logic and wire.
The hand-off SDC names that register (``-reference_pin``), and its name changes with every layout.
A top that times the block flat reads the SDC with the block's instance as the current instance.

============================================= ============ =============== =============== =======================
ports                                         clock        input max/min   output max/min  left to the block at ss
============================================= ============ =============== =============== =======================
``col_valid``, ``col_data``                   ``clk_core`` 5.9 / 0 ns                      6.72 ns
``prof_valid``, ``prof_data``                 ``clk_core``                 5.2 / 0 ns      7.42 ns
``s_axil_*`` inputs                           ``clk_cfg``  13.0 / 0 ns                     12.64 ns
``s_axil_*`` outputs                          ``clk_cfg``                  13.0 / 0 ns     12.64 ns
``scan_en``, ``test_mode``, ``scan_in``       ``clk_core`` 6.5 / 0 ns                      6.12 ns
``scan_out``                                  ``clk_core``                 6.5 / 0 ns      6.12 ns
============================================= ============ =============== =============== =======================

The last column is the period less the budget and the 0.40 ns setup uncertainty, for example 13.02 - 5.9 - 0.40 = 6.72 ns for ``col_*``.
The resets have no budget against a clock and are bounded as given under Resets.
Every input is driven by a ``sky130_fd_sc_hd__buf_2``, each clock pin by a ``clkbuf_8``, and every output loads 10 fF.
In shift every port has 10 ns each way against the 50 ns scan clock, and the resets are bounded at 10 ns.
Functional mode holds ``scan_en`` and ``test_mode`` at 0, and shift holds both at 1.

Power and IR drop
-----------------

The static IR drop limit is 3% of 1.80 V (54 mV) per rail for the block and the chip grid together.
The whole sign-off runs of the signed-off layout (6818cdb) and of its ECO measured 0.05% (0.89 mV) inside the block, with the grid fed at every met5 pin shape.
The block thus takes 0.05 of the 3 percentage points and leaves 2.95% (53.1 mV) to the chip's grid and bumps.
The ECO layout takes 121.1 mW on the workload at tt, 82.1 mW of it in the SRAMs, and the power ECO layout 94.9 mW, 55.7 mW of it in the SRAMs (sign-off ``power`` of ``signoff/lpe_power.toml``).

The SRAM's typical view
-----------------------

The SRAM macro has one Liberty view, typical at 1.8 V and 25 C.
The flow and sign-off time it at ss and ff under a cell derate of 0.90 early and 1.10 late, which the hand-off SDC carries.
These figures therefore rest on that view and are estimates:

- setup and hold slack of every path that starts or ends at a macro pin, at ss and ff;
- the load of the macro clock pins on the clock tree, and so a small part of the insertion delay at ss and ff;
- the power of the macros (two thirds of the block's), and with it the IR drop above;
- the address pin slew limit of 0.04 ns, which is the typical view's; the ECO layout meets it at every corner, 0.037 ns at worst at ss.

No path from an input port or to an output port starts or ends at a macro, and the models hold no arc from an input to an output, so the port arcs of the models rest on the cell libraries alone.
This was checked on the kit-update ECO of the d67278d layout, an earlier layout of the same netlist.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the power ECO database ``build/power_eco/results/power.odb``, with the GDS beside it.
``make views VIEW_DB=build/eco/results/eco.odb`` writes release 1.0's views from the kit-update ECO instead, and ``VIEW_DB=build/flow/results/finish.odb`` from the flow's finished layout, with ``final.gds``.
A change to the database, the GDS, the constraints or the script writes every view again, and the rule fails when a view is missing or empty.

======================== ================================ ============================================================
view                     file                             how it is made
======================== ================================ ============================================================
GDS                      ``lpe.gds``                      copy of the GDS beside the database, pin shapes on the drawing datatype
LEF abstract             ``lpe.lef``                      ``write_abstract_lef -bloat_occupied_layers``, in one session with the netlist and pin order
netlist                  ``lpe.v``                        ``write_verilog`` from the database
pin order                ``lpe_pin_order.txt``            the column and profile ports' shapes in the database, sorted by bit
SDC by mode              ``lpe_func.sdc``,                ``constraints/lpe_MODE.sdc`` read at ss with the routed wires and written back by the timer
                         ``lpe_shift.sdc``
SPEF by corner           ``lpe_CORNER.spef``              extraction with the max, nom or min rules, the ECO's scaled ones for an ECO database
Liberty by corner        ``lpe_CORNER.lib``               ``write_timing_model`` in a session with that corner alone, from ``lpe_func.sdc`` less its driving cells and the corner's SPEF
shift Liberty by corner  ``lpe_shift_CORNER.lib``         the same from ``lpe_shift.sdc``, in a session of its own
======================== ================================ ============================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
With several corners loaded in one session, a model takes the slow corner's clock-to-output, which would hide hold misses at the top.
The block's own mode files source the sign-off installation's clock-arrival helper, and the written SDCs do not.
``make views`` fails when an SDC sources a file, names an absolute path or calls that helper, and when a model lacks the clock tree arcs.
Each step logs to ``build/view_runs``.
To rebuild one view, delete it and run ``make views`` again.

``make views`` ran on the ECO layout of the signed-off design (twelve views in 38 s, commit 61ec4a6), and every SDC read back in the model sessions with no unmatched object.
With the shift models added, ``make views`` wrote its fifteen views on the same layout in 26 s.

84.48 MHz speed grade
---------------------

The speed grade of release 1.2 drops into the same place at the chip top: its outline, pins, pin order and met5 straps are those of the power ECO layout, and sign-off's frozen check found no difference in them.
Its clocks are ``clk_core`` at 11.837 ns and ``clk_cfg`` at 23.674 ns, with the same alignment of 0.15 ns between the pins.
The port budgets are those of the 76.8 MHz grade, so the inside of the block has 1.183 ns less on each port path.
``make fast_views`` writes its views into ``build/fast/views`` from ``build/fast/results/fast.odb``, with the same files and methods as above, and ``make fast_model_check`` compares them with flat timing.
The figures below come from ``make fast`` at commit 39d902e and its whole sign-off (*Speed grade*).

============================= ============================== ==============================
figure                        76.8 MHz, power ECO layout     84.48 MHz speed grade
============================= ============================== ==============================
``clk_core`` model, ss        4.989 to 5.731 ns              4.545 to 4.863 ns
``clk_core`` model, tt        2.722 to 3.100 ns              2.510 to 2.669 ns
``clk_core`` model, ff        1.793 to 2.035 ns              1.660 to 1.777 ns
``clk_cfg`` model, ss         5.134 to 5.240 ns              4.790 to 4.965 ns
``clk_cfg`` model, ff         1.849 to 1.891 ns              1.718 to 1.778 ns
``clk_core`` registers, ss    mean 5.297 ns, skew 0.394 ns   mean 4.833 ns, skew 0.318 ns
``clk_core`` registers, ff    mean 1.910 ns, skew 0.155 ns   mean 1.760 ns, skew 0.113 ns
``clk_cfg`` registers, ss     mean 5.211 ns, skew 0.105 ns   mean 4.931 ns, skew 0.175 ns
``clk_cfg`` registers, ff     mean 1.866 ns, skew 0.042 ns   mean 1.758 ns, skew 0.060 ns
``clk_cfg`` less ``clk_core`` -0.086 ns ss, -0.044 ns ff     +0.099 ns ss, -0.003 ns ff
SRAM clock pins, ss           5.506 to 5.883 ns              4.696 to 4.897 ns
SRAM clock pins, ff           1.973 to 2.078 ns              1.695 to 1.785 ns
``col_*`` left at ss          6.72 ns                        5.54 ns
``prof_*`` left at ss         7.42 ns                        6.24 ns
``s_axil_*`` left at ss       12.64 ns                       10.27 ns
scan ports left at ss         6.12 ns (6.5 ns budget)        5.54 ns (5.9 ns budget)
worst port setup slack, ss    ``col_`` +2.869,               ``col_`` +2.442,
                              ``prof_`` +4.105, ``s_axil_``  ``prof_`` +3.322, ``s_axil_``
                              +7.863 in, +8.581 out (ns)     +5.538 in, +6.643 out (ns)
workload power at tt          94.9 mW                        101.5 mW
static IR drop                0.035%                         0.036%
============================= ============================== ==============================

The 76.8 MHz port slacks come from sign-off's ``slack`` check alone on the power ECO layout rebuilt from the scripts of commit 86b8177, and the speed grade's from its whole sign-off.
The model rows are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at a pin transition of 0.08 ns, and the register rows come from ``make clock_report_power`` and ``make fast_clock_report``.
The speed grade's tree was built with the SRAM port gates in place, so the macro clock pins lie inside the register spread, where the power ECO added its gates after the tree and put them up to 0.59 ns after the register mean.
The scan ports have 5.9 ns each way in functional mode, half the shorter period, and the resets are bounded at 5.9 ns.

Compact derivative
------------------

The compact derivative of release 1.3 is the speed grade's function, clocks and port budgets in a die of 3,038.76 x 1,349.12 um (4,099,652 um2), for a smaller chip.
Its ports and, on each edge, their order are the speed grade's (sign-off's frozen check on ``ports`` and ``pin_order``), but the outline and so the pin positions are new.
The column and profile streams still leave on the south edge in bus order, and the AXI, clock, reset and scan pins on the west edge within the 389.44 um band.
The met5 supply straps keep their width and pitch over the smaller outline.
``make compact_views`` writes its views into ``build/compact/views`` from ``build/compact/results/compact.odb``, and ``make compact_model_check`` compares them with flat timing.
The figures below come from ``make compact`` at commit ced2a06 and its whole sign-off (*Compact derivative*).

============================= ============================== ==============================
figure                        84.48 MHz speed grade          compact derivative
============================= ============================== ==============================
die                           3,492.32 x 1,746.24 um         3,038.76 x 1,349.12 um
``col_valid`` to              875.61 to 1,673.71 um          761.99 to 1,456.59 um
``col_data[159]``, south
``prof_valid`` to             1,820.45 to 3,418.03 um        1,584.01 to 2,974.13 um
``prof_data[175]``, south
west-edge pins                within the 762.04 um band      18.7 to 373.0 um
``clk_core`` model, ss        4.545 to 4.863 ns              4.581 to 5.024 ns
``clk_core`` model, tt        2.510 to 2.669 ns              2.530 to 2.761 ns
``clk_core`` model, ff        1.660 to 1.777 ns              1.667 to 1.800 ns
``clk_cfg`` model, ss         4.790 to 4.965 ns              4.814 to 4.942 ns
``clk_cfg`` model, ff         1.718 to 1.778 ns              1.715 to 1.775 ns
``clk_core`` registers, ss    mean 4.833 ns, skew 0.318 ns   mean 4.787 ns, skew 0.444 ns
``clk_core`` registers, ff    mean 1.760 ns, skew 0.113 ns   mean 1.732 ns, skew 0.133 ns
``clk_cfg`` less ``clk_core`` +0.099 ns ss, -0.003 ns ff     +0.067 ns ss, -0.010 ns ff
worst port setup slack, ss    ``col_`` +2.442,               ``col_`` +1.788,
                              ``prof_`` +3.322, ``s_axil_``  ``prof_`` +4.119, ``s_axil_``
                              +5.538 in, +6.643 out (ns)     +4.322 in, +6.159 out (ns)
workload power at tt          101.5 mW                       104.6 mW
static IR drop                0.036%                         0.037%
============================= ============================== ==============================

Pin positions are the pin centres along the south edge from the die's south-west corner (``lpe_pin_order.txt`` of each set of views), and the west-edge range is that of the pin centres from the die's south edge.
The model rows are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at a pin transition of 0.08 ns, and the register rows come from ``make fast_clock_report`` and ``make compact_clock_report``.
The compact's tree has 102 more sinks, the spare flops, and its ECO can delay a few register clocks on purpose (none on the released layout).
The spare cells are listed in the DEF as ``spare_<island>_<cell>``, with their tie nets ``spare_<island>_lo`` and ``spare_<island>_hi``.
A metal fix at the top's level needs the block's own database, since the views hide the spare cells.

Metal ECO
---------

Release 1.4 is the compact derivative with ``PREDICT`` and nominal prediction, made in its spare cells and in metal below met5 (``make metal``, views by ``make metal_views`` into ``build/metal/views``).
Nothing changes at the pins: the outline, pin shapes, pin order, supply straps and placement are the compact's, as sign-off's frozen check holds, and the clock tree is untouched.
The figures below come from ``make metal`` on the compact's finished database and the ECO's sign-off (*Metal ECO*).

============================= ============================== ==============================
figure                        compact derivative             metal ECO
============================= ============================== ==============================
worst port setup slack, ss    ``col_`` +1.788,               ``col_`` +1.788,
                              ``prof_`` +4.119, ``s_axil_``  ``prof_`` +4.119, ``s_axil_``
                              +4.322 in, +6.159 out (ns)     +4.319 in, +6.156 out (ns)
worst port hold slack, ss     ``col_`` +0.543, ``prof_``     ``col_`` +0.543, ``prof_``
                              +0.816, ``s_axil_`` +0.480     +0.816, ``s_axil_`` +0.481
                              in, +1.447 out (ns)            in, +1.446 out (ns)
``clk_core`` model, ss        4.581 to 5.024 ns              4.581 to 5.024 ns
``clk_cfg`` model, tt         2.609 to 2.689 ns              2.610 to 2.689 ns
``clk_core`` registers, ss    mean 4.787 ns, skew 0.444 ns   mean 4.787 ns, skew 0.444 ns
``clk_cfg`` registers, ss     mean 4.854 ns                  mean 4.855 ns
model check, worst            9.3 ps (ss)                    9.3 ps (ss)
============================= ============================== ==============================

The other model arcs and register figures are equal to the compact's to the picosecond.
The ``s_axil_`` and ``clk_cfg`` figures moved by 1 to 3 ps where rerouted nets run beside the configuration unit's wires.

For software, ``PREDICT`` (0x404) is new, and one read of it tells a block that has it from one that has not (*Yaroslavl-LPE interface*, *Registers*).
The fix used 17 spare cells in islands 33, 81 and 84, and the other 99 islands are whole.

Timing models against flat timing
---------------------------------

``make model_check`` times each model against the routed block, at every corner and in both modes.
The model stands as ``lpe_top`` in a wrapper that passes every port straight through.
The flat run reads ``lpe.v``, the corner's SPEF, the kit's cell Liberty of that corner and the SRAM's run-time view.
Both runs read one comparison SDC made from the mode's hand-off SDC, with the same drivers, loads and derates.
The hand-off SDC counts the port budgets from a register inside the block (``-reference_pin``), which the model lacks, so the comparison SDC counts them from the clock at its port.
Its slacks are therefore not the block's sign-off slacks, and the inputs read about one insertion delay short on hold.

The figures are the setup and hold slack of every data port and the least and greatest clock latency (rising and falling) of each clock, 936 a run.
A port slack is taken from the worst path that ends at a timing check or an output port, as only those have arcs in a model.
26 of them have no path in either run (``scan_en`` and ``test_mode`` under case analysis, the reset ports on hold, and ports that reach nothing or are tied off).
The check fails when a figure differs by more than 20 ps or is missing or untimed on one side only, and writes ``build/views/model_check.txt``.
On the ECO layout it read (model less flat, worst of each run), and on the power ECO layout the worst of each run came within 0.1 ps of these:

============ ====== ========== ============================= ============================
corner       mode   worst (ns) where                         input checks, clock latency
============ ====== ========== ============================= ============================
ss_100C_1v60 func   -0.0097    ``prof_data[136]`` setup      +0.0030 / -0.0034, +0.0037
ss_100C_1v60 shift  -0.0097    ``prof_data[136]`` setup      +0.0030 / -0.0034, +0.0037
tt_025C_1v80 func   -0.0048    ``prof_data[126]`` setup      +0.0015 / -0.0016, +0.0018
tt_025C_1v80 shift  -0.0048    ``prof_data[107]`` setup      +0.0015 / -0.0016, +0.0018
ff_n40C_1v95 func   -0.0031    ``prof_data[136]`` setup      +0.0009 / -0.0009, +0.0012
ff_n40C_1v95 shift  -0.0031    ``prof_data[136]`` setup      +0.0008 / -0.0009, +0.0012
============ ====== ========== ============================= ============================

The clock-to-output arcs give the largest differences, and they fall on the safe side at both edges (later at setup, earlier at hold).
They stay with the clock pin at zero transition and the load at a table point, so they do not come from table interpolation. Their cause inside the model writer was not traced.
The input checks and clock latencies are read from tables on the pins' transitions and differ by up to 4 ps. With an ideal clock edge the clock latencies agree within 0.1 ps.

Three things follow for a top that reads the models:

- The delay arcs (clock-to-output and the clock tree arcs) hold delays without derates, while the setup and hold arcs already hold the block's derates. A top must read the models under the block's derates, 0.95 early and 1.05 late, on cell delays and not on checks.
- The timer puts no derate on a model's clock tree arcs, so a latency or skew report at the top shows the block's insertion delay without its derates. At ss that is about 0.25 ns later for the earliest sink and 0.27 ns earlier for the latest than flat timing gives.
- The models cannot hold the reset bound as the hand-off SDC gives it (``set_max_delay -ignore_clock_latency``). Their reset arcs are setup arcs that count the clock insertion delay, so the bound read against a model gives 11.06 ns of slack on ``rst_cfg_n`` at ss, where flat timing gives 6.25 ns at its synchronizers. The comparison SDC keeps the clock latency in the bound for this reason, and the reset bound must be checked flat.

Flat timing also ends the reset bound at the test bypass muxes, whose data path case analysis stops (5.75 ns at ss), and the models have no arc there.
``make test_model_check`` runs the check on a copy of the ss model whose setup arc from ``col_valid`` is 0.5 ns late, and expects it to fail on that port.
It needs the views, so it stands apart from ``make test_release_checks``.
The models have not been compared with flat timing at a chip top.
