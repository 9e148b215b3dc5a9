Kit-update ECO on the signed-off layout
=======================================

``make eco`` (commit 61ec4a6, 8 threads) took the kit update through the layout of *Whole sign-off at 2:1*, the signed-off database of the frozen design, and ``signoff run signoff/lpe_eco.toml --record`` then judged the result whole.
The scripts are those of *Kit-update ECO on the d67278d layout*, unchanged; the ECO took 2 minutes here against 8 there, since this layout had more slack to give and the repair needed two rounds.

Kit update
----------

The kit step derived the same 45 banned cells from the installed Liberty (``delay 14, mux4 3, clock_x1 4, and_or 12, or_and 12``) and scaled every capacitance of the extraction rules and of the flow's wire model, 1.15 on met1 to met3 and 1.08 on met4 and met5.
The start held 3,917 banned instances, and the swap step replaced all of them:

=========================================== ========= ==============================
banned cells                                instances replacement
=========================================== ========= ==============================
``a22o`` (drives 1, 2, 4)                   2,117     ``a22oi`` and an inverter
other four-input AND-OR gates               45        inverting twin and an inverter
four-input OR-AND gates                     315       inverting twin and an inverter
``clkbuf_1``                                1,151     ``buf_1``
``clkinv_1``                                57        ``inv_1``
``dlygate4sd1/2/3_1``, ``clkdlybuf4s25/50`` 232       ``buf_1``, ``buf_2``
=========================================== ========= ==============================

None drove a clock net, and the netlist held no ``mux4``.

Timing
------

=============================== ========= ========= ========== =========
stage at ``ss``                 kit rules scaled    after swap after ECO
=============================== ========= ========= ========== =========
worst setup, flow extraction    +0.497 ns +0.194 ns +0.156 ns  +0.152 ns
SRAM port 1 to read registers   3.505 ns  n/a       3.413 ns   3.408 ns
read registers to the lanes     10.361 ns n/a       10.262 ns  10.257 ns
lanes to the packer             8.306 ns  n/a       8.041 ns   8.022 ns
packer to the ``prof_*`` pins   3.922 ns  n/a       3.696 ns   3.670 ns
``col_*`` pins to input regs    3.204 ns  n/a       3.031 ns   3.008 ns
input registers to the assigner 0.771 ns  n/a       0.459 ns   0.529 ns
=============================== ========= ========= ========== =========

The assigner's inputs were the only long-route stage to fall under the 0.5 ns target, and the first repair round sized and buffered them back to 0.529 ns.
The swap took hold at ``ss`` and ``ff`` below zero (-0.266 and -0.138 ns) where delay cells became plain buffers, and the first round padded it with 1,886 hold buffers in all, 1.42% of the cell area (``make eco_hold_share``).
The second round found nothing to mend::

    round 2 corner ss_100C_1v60 setup 0.155 ns, hold 0.424 ns
    round 2 corner ff_n40C_1v95 setup 4.465 ns, hold 0.105 ns
    round 2 slew violations 0

Sign-off
--------

The whole run took 38 minutes (DRC 2,245 s) and gave::

    PASS  frozen       7 of 7 items passed, 389 s
    PASS  electrical   19 of 19 items passed, 381 s
    PASS  slack        45 of 45 items passed, 382 s
    PASS  lvs          10 of 10 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 2245 s
    SIGNOFF PASS lpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

================================= =================== ===================
figure                            signed-off layout   after the ECO
================================= =================== ===================
extraction                        kit rules           scaled rules
banned instances                  3,917               0 of 59,389
setup slack, func, ss_100C_1v60   +0.678 ns           +0.388 ns
setup slack, shift, ss_100C_1v60  +5.161 ns           +5.032 ns
hold slack, worst                 +0.090 ns (ff)      +0.021 ns (ff)
hold slack, tt_025C_1v80          +0.164 ns           +0.133 ns
hold buffers                      0.92%               1.42%
``clk_core`` latency, skew (ss)   5.14 ns, 0.42 ns    5.42 ns, 0.55 ns
port registers from the mean (ss) 0.18 ns             0.19 ns
clock slew at typical             128.9 ps            140.1 ps
power on the workload (tt)        119.5 mW            121.1 mW
static IR drop                    0.05% (0.89 mV)     0.05% (0.89 mV)
placed cells, cell area           56,213, 506,174 um2 59,381, 513,613 um2
DRC, router markers, antenna      0, 0, 0             0, 0, 0
================================= =================== ===================

The frozen check compared the ECO's DEF with the signed-off ``final.def`` and found no change to ports, pin shapes, pin order, outline, clock trees, met5 or via4; it counted 3,167 cells added, none removed, 3,921 resized or swapped, 25 moved and 13,953 nets rerouted.
``make eco_banned_cells`` passes on the ECO netlist (``59389 instances, 0 of banned cells``).

``runs/images/eco_routed.png`` is the picture of the ECO layout that ``make eco_picture`` draws from its GDS.

Hold at ``ff``
--------------

Sign-off's worst hold path runs from ``u_cfg.request_data[13]`` (``clk_cfg``) to ``u_cfg.command_data[13]`` (``clk_core``), and all 32 bits of that transfer lie under +0.10 ns at ``ff_n40C_1v95``, 16 of them under +0.05 ns.
On the signed-off layout the path had +0.355 ns, through ``hold41048``, a ``dlygate4sd3_1`` that the swap turned into a ``buf_1``.
The repair never took it up, because on the ECO's own extraction the path stood at +0.119 ns after the swap, above the 0.10 ns hold margin, and hold repair pads only the endpoints under the margin.
The second round then read +0.105 ns at ``g_fit[1].u_fit.log_row[1]`` as the worst hold at ``ff`` and found nothing to mend.

We timed the path again in the layout tool on ``eco.odb`` with the functional constraints, with only the ``ff`` corner loaded as sign-off times it, and with both corners loaded by ``eco/load.tcl`` as the repair does.
Each session read the ECO's SPEF, and, for comparison, sign-off's SPEF of the same layout.
Launch and capture are the clock arrivals at the two registers' clock pins, in ns.

=============================== ======= ====== ======= ===========
session at ``ff_n40C_1v95``     slack   launch capture uncertainty
=============================== ======= ====== ======= ===========
``ff`` alone, ECO's SPEF        +0.1187 1.7811 2.0334  0.200
both corners, ECO's SPEF        +0.1187 1.7811 2.0334  0.200
``ff`` alone, sign-off's SPEF   +0.0207 1.7850 2.1279  0.200
both corners, sign-off's SPEF   +0.0207 1.7850 2.1279  0.200
=============================== ======= ====== ======= ===========

Loading both corners changes nothing here.
``clk_cfg`` is generated on its own port, which has no timing path from ``clk_core``, so it takes no latency from its master, and each corner times its own tree.
The gap comes from the extraction.
Sign-off's extraction of the same layout with the same scaled rules gives the trunk nets of ``clk_core`` on the capture side, which carry the tree's non-default rule, 12% more capacitance in all than the ECO's extraction does (24% more on ``clknet_5_3_0_clk_core``).
The capture clock therefore reaches ``command_data[13]`` 0.094 ns later, while the short ``clk_cfg`` tree moves by 4 ps.
From the ECO's SPEF and from sign-off's::

    0.1842    0.1513    0.1954    1.4303 ^ clkbuf_7_4_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
              0.0676    0.0010    2.0334 ^ u_cfg.command_data[13]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.1187   slack (MET)

    0.2129    0.1732    0.2129    1.5132 ^ clkbuf_7_4_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
              0.0656    0.0010    2.1279 ^ u_cfg.command_data[13]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0207   slack (MET)

With sign-off's parasitics on the 63 nets of the non-default rule alone, the ECO's SPEF gives +0.033 ns, and with sign-off's parasitics on all 655 clock nets +0.028 ns.
The ECO's settings already note that sign-off's extraction puts some gated clocks' arrivals at ``ff`` up to 0.13 ns later than the flow's, which is more than the 0.10 ns margin, and a crossing whose capture tree is the long one loses most of the margin in the same way.
To keep such a path at the 0.10 ns aim, a repair must time hold on sign-off's extraction of the routed layout (its SPEF for each corner, read with ``read_spef -corner``), or widen its margin by the whole gap of the clock trees.
Timing hold one corner a session would not have moved this path.
The ECO's scripts are left as they are.
Not examined: why the two extractions differ on the trunk nets, the path at ``ss`` and ``tt`` and in shift mode, and the slack that a repair on sign-off's parasitics would reach.

Notes
-----

- The worst hold path at ``ff`` (+0.021 ns) runs from ``u_cfg.request_data`` in ``clk_cfg`` to ``u_cfg.command_data`` in ``clk_core``, where the constraints add the 0.15 ns phase limit of the clock pins to the hold uncertainty.
- The clock trees kept every cell, and the larger skew after the ECO comes from the scaled wire capacitance and the repair's new loads on the leaf nets, not from new tree cells.
- The SRAM's timing and power views are typical only, so slack through the macros, power and IR drop are estimates.
