Whole sign-off at 2:1
=====================

The sign-off command ran whole (``signoff run signoff/lpe.toml --record``) on the finished layout of the flow of commit 6818cdb at the locked outline, with the frozen RTL and the address driver pair of d4b633f.
It read a copy of ``final.def``, ``final.gds`` and ``synth.v`` (``-D results=...``), so that the flow could go on meanwhile, and took 35 minutes on 8 cores, with DRC the longest check (2,100 s) and LVS next (1,180 s).
A clean rebuild of the flow (``make clean_flow gds``, 2 minutes 44 seconds) gave the same ``final.def`` byte for byte before the last change to the repair stage, so the layout rebuilds from the committed files.

The verdict::

    PASS  slack        45 of 45 items passed, 352 s
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  clocks       16 of 16 items passed, 505 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  lvs          10 of 10 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 2100 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/images/routed.png`` is the picture of this layout that ``make gds`` draws from the GDS.

Figures
-------

================================= ====================== ======================
figure                            frozen layout, 2.41:1  this layout, 2:1
================================= ====================== ======================
die                               2,992.76 x 1,243.04 um 3,492.32 x 1,746.24 um
die area                          3,720,120 um2          6,098,429 um2
utilisation (cells, taps, macros) 75.7%                  46.9%
setup slack, func, ss_100C_1v60   +0.351 ns              +0.678 ns
setup slack, shift, ss_100C_1v60  +4.656 ns              +5.161 ns
hold slack, worst (ff_n40C_1v95)  +0.107 ns              +0.090 ns
SRAM address pin slew, ss         0.0517 ns (108 over)   0.0369 ns (none over)
``clk_core`` latency, skew (ss)   6.02 ns, 0.51 ns       5.14 ns, 0.42 ns
port registers from the mean (ss) 0.24 ns                0.18 ns
clock slew at typical             within 150 ps          128.9 ps
power on the workload (tt)        123.2 mW               119.5 mW
static IR drop                    0.05% (0.92 mV)        0.05% (0.89 mV)
wire length                       n/a                    2,870 mm
DRC, router markers, antenna      0, 0, 0                0, 0, 0
placed cells, cell area           55,605, 514,756 um2    56,213, 506,174 um2
mutants caught                    96.7% / 100%           96.7% / 100%
lines and branches covered        100% / 100%            100% / 100%
================================= ====================== ======================

The goals check holds the die area within 5.98 to 6.29 mm2 of the locked outline, and the bench's frame and latency figures within their limits.
The pending list now holds only the kit-update ECO's banned cells, which the frozen configuration does not judge.

Notes
-----

- The worst setup path lies in the assigner's two-cycle loop (``match_line`` to ``correction``), not on the long channel routes; the worst hold path is a scan input inside ``u_input`` at ``ff_n40C_1v95``.
- The clock tree's 0.42 ns of skew over all registers is sign-off's figure over every way and edge; the flow's own report gives 0.36 ns at ``ss`` and 0.15 ns at ``ff`` midway between early and late.
- The SRAM's timing and power views are typical only, so slack through the macros, power and IR drop are estimates.
- The static IR drop is fed at every met5 pin shape, so it leaves out the chip's own grid and bumps.
