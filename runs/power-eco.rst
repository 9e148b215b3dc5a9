Power ECO on the kit-update layout
==================================

``make power_eco`` (commit 7633392, 8 threads) gated the sixteen SRAM port clocks on the routed database of *Kit-update ECO on the signed-off layout*, and ``signoff run signoff/lpe_power.toml --record`` then judged the result whole: SIGNOFF PASS, 30 checks passed.
The workload takes 94.9 mW at tt, against 121.1 mW before and the target of 109.0 mW.
The layout of this record was built in a second build folder (``-D power=build/power_eco_c``) while the first still held an earlier attempt, from the same scripts as ``make power_eco`` runs in ``build/power_eco``.

The change
----------

The RTL change is ``eco/power/rtl.patch`` on the frozen RTL (specification, *SRAM port clocks*).
Synthesis of the patched RTL, with the kit update's banned cells barred, names the sixteen gates and eight closing registers, and the patch step gives them those names and cells.
It builds their enables from the nets at the macros' chip select and write enable pins, the core reset synchronizer's own output and ``scan_en``, and places every new cell at its macro clock pin for the legalizer to move to the nearest free site.
The closing registers are built as scan flops and stitched into the chains, one each, so each chain grows from 712 to 713 flops (``make power_scan_flush``).
Before any edit the step walks the eight chains from ``scan_in`` to ``scan_out`` and stops unless each is as long as the flow's chain list says.

Sign-off's equivalence check proved the layout's netlist against the synthesized netlist of the patched RTL. Its rtl check compared it with the patched RTL, where 253 of 17,836 compare points (products in the calibration lanes) rest on 20,000 random cycles rather than a proof.
The frozen check compared the DEF with the kit-update ECO's and found no change to ports, pins, pin order, outline, met5 and via4.
In the clock tree it found exactly the 32 changes that the configuration lists: the 16 gates, the 8 macros moved onto them and the 8 closing registers.

=============================== =========
change (``make power_eco``)     count
=============================== =========
cells added                     195
of which port gates             16
of which closing registers      8
of which enable cells           24
of which repair and hold cells  147
cells resized                   14
cells moved                     4
nets rerouted or reconnected    145
=============================== =========

Run times were 14 s for synthesis, 17 s for the patch step, 6 s for the repair step, 9 s for finishing and 40 s for the GDS.
The repair step found nothing more to mend in its first round.

Power
-----

=============================== ============ ============
figure at ``tt_025C_1v80``      ECO layout   power ECO
=============================== ============ ============
``power_mw``                    121.14       94.92
``macro_power_mw``              82.11        55.71
``clock_power_mw``              11.27        11.34
``sequential_power_mw``         16.12        16.15
``combinational_power_mw``      11.64        11.73
``internal_power_mw``           56.25        29.95
``switching_power_mw``          16.75        16.83
``leakage_power_mw``            0.142        0.142
=============================== ============ ============

Each macro counts 6 mW from the specification on top of its Liberty power.
The Liberty part of a prediction macro fell from 4.26 to 0.59 mW and that of a calibration macro from 4.27 to 1.34 mW (``power/instances.tsv``).
The 48 new gates, registers and enable cells take 0.09 mW together.
The workload ran 150,283 ns, and its energy fell from 18,205 to 14,265 nJ.

Timing
------

Sign-off, on the kit update's scaled wires:

=============================== ================= =================
figure                          ECO layout        power ECO
=============================== ================= =================
setup, ``ss_100C_1v60``         +0.388 ns         +0.388 ns
hold, ``ff_n40C_1v95``          +0.021 ns         +0.072 ns
clock slew at tt                140.1 ps          140.1 ps
SRAM address pin slew, ss       0.0372 ns         0.0372 ns
hold buffers                    1.42%             1.48%
static IR drop                  0.049%            0.035%
=============================== ================= =================

::

    PASS  slack        45 of 45 items passed
    hold/func/ff_n40C_1v95 0.072313 ns (at least 0), u_input.expect_column[2]$_DFFE_PP0P_/Q to u_input.first_column[3]$_DFF_P_/SCD
    PASS  power        4 of 4 items passed
    goals power_mw 94.923 (at most 109)
    frozen clock_tree 0 changes
    frozen listed 0 frozen.except names that match no change

The gates put the macro clock pins 0.29 to 0.35 ns later at ss and about 0.1 ns later at ff (``make clock_report_power``).
The power ECO's own paths hold above its 0.10 ns aim at ff on sign-off's extraction, timed in OpenROAD with sign-off's SPEF: macro inputs +0.16 ns at worst (``u_cmem2.u_macro/csb1``), the gates' enables +0.24 ns, the closing registers' data +0.30 ns, and the new scan links +0.26 ns into a closing register's successor and +0.31 ns into a closing register.

The kit-update ECO had left the ``clk_cfg`` to ``clk_core`` transfers of the configuration unit at +0.021 ns, because its extraction reads the capture trunk lighter than sign-off's (*Kit-update ECO on the signed-off layout*, Hold at ``ff``).
The patch step repairs hold with 0.10 ns more uncertainty on those transfers, and they now sit at +0.10 ns and above.
The worst hold path at ff is now a scan link in the input stage that the power ECO did not touch (+0.072 ns).

Attempts
--------

- Gates that opened only in the cycles of an access failed the workload (``make test_power_gating``: ``MISMATCH cycle 7359 cfg 3680: profile beat 1 of column 1009 (in at cycle 7339): line 7 z``). The closing edges and the reset term came from that probe and the review (*Design review*, Port clock review).
- The first layout took the gates' reset term from the core reset tree behind the test bypass, and fed ``scan_en`` from the nearest net of its tree. Sign-off then failed two checks: shift setup -1.078 ns from ``rst_core_n`` to ``g_cmem3.u_cmem3.u_port0_clock.u_gate/GATE`` against the 10 ns reset bound, through a chain of small buffers that slew repair had built across the die, and slew 1.364 ns at ``u_pmem1.u_port0_clock.u_gate/SCE``, which the flow's repair does not see while functional mode holds ``scan_en``. The reset term now comes from the synchronizer ahead of its bypass, and the patch step repairs slew with the test inputs free.
- The second layout left the closing registers off the chains (94.84 mW), and the third stitched them (94.92 mW). Sign-off hold stayed at +0.021 ns on both, until the crossing margin above.

Not checked
-----------

- Whether a real macro keeps its sampled access while its clock is stopped, as the plan assumes. The model acts only at clock edges, so no run shows the port-1 case of review row P1.
- Glitches from an asynchronous reset assertion near a clock edge (review row P8).
- Figures through the SRAMs rest on their typical-only view, as in release 1.0.

``runs/images/power_routed.png`` is the picture of the power ECO layout that ``make power_picture`` draws from its GDS.
