Whole sign-off
==============

The sign-off command ran whole (``signoff run signoff/lpe.toml --record``) on the finished layout of commit d67278d, whose RTL is the frozen RTL of 862075f.
It took about 35 minutes, with DRC the longest check (21 minutes).
Both modes (``func`` and ``shift``) were timed at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95`` on parasitics that sign-off extracted itself.

``runs/images/routed.png`` is the picture of this layout that ``make gds`` draws from the GDS.

Lines of the report::

    PASS  slack        45 of 45 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 277 s
    FAIL  electrical   17 of 19 items passed, 150 s
            fail slew/func/ss_100C_1v60: 108 pins over; worst u_pmem2.u_macro/addr0[1] 0.05167 ns (at most 0.04), u_pmem3.u_macro/addr0[1] 0.05084 ns (at most 0.04)
            fail slew/shift/ss_100C_1v60: 108 pins over; worst u_pmem2.u_macro/addr0[1] 0.05167 ns (at most 0.04), u_pmem3.u_macro/addr0[1] 0.05084 ns (at most 0.04)
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  lvs          10 of 10 items passed, 704 s
    PASS  ir           2 of 2 items passed, 402 s
    SIGNOFF FAIL lpe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run:

=================================== ======================
figure                              value
=================================== ======================
setup slack, func, ss_100C_1v60     +0.351 ns
setup slack, shift, ss_100C_1v60    +4.656 ns
hold slack, worst (ff_n40C_1v95)    +0.107 ns
clock latency, skew (ss)            6.02 ns, 0.51 ns
registers on port paths from mean   0.24 ns
power on the workload (tt)          123.2 mW, 82.1 mW of it in the SRAMs
static IR drop                      0.05% (0.92 mV)
DRC, router markers, antenna        0, 0, 0
placed cells, cell area             55,605, 514,756 um2
sign-off utilisation (with macros)  75.7%
synthesized cells                   39,948
mutants caught                      96.7% of all, 100% of control
lines and branches covered          100%, 100%
=================================== ======================

The one failing check is the SRAM address pins' slew at ``ss``, which *SRAM address drivers* describes; it stands in the pending list with its figure.
The earlier whole run on the first routed layout also failed structure, crossings and record; the ``[[allow]]`` and ``[[crossing]]`` entries of ``signoff/lpe.toml`` and ``runs/signoff.csv`` answer those.

The pending list was written while the run was under way, so the run read none of its rows.
A run of the electrical check alone afterwards read the row and gave ``OPEN  electrical``, so the whole run now stands at SIGNOFF OPEN, which is not signed off.
The SRAM's timing and power are typical-only views, so slack through the macros, power and IR drop are estimates.
The static IR drop is fed at every met5 pin shape, so it leaves out the chip's own grid and bumps.
