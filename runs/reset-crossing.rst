Reset crossings and release 1.5
===============================

Release 1.4 asserted the core and link resets at once, and their clears reached the configuration unit's handshake, the COEF port and the datapath between two clock edges (C1 to C3 in the design review's *Reset crossing review*).
Release 1.5 is release 1.4's function with the mend in its RTL (``crossing/rtl.patch`` on the speed grade's RTL and ``eco/metal/rtl.patch``), laid out by the compact derivative's whole flow (``make compact``) and signed off with ``signoff/lpe_compact.toml`` at the compact's locked limits.
The metal ECO is no longer needed on it, and its scripts run at commit e76431e.

Mend
----

- ``u_core_reset`` and ``u_link_reset`` keep their two stages cleared by the pin and carry the assertion through two more stages to a ``clk_core`` edge, the second after the pin falls. The release still comes from the first two stages.
- The link domain (the core end of the handshake and every register) clears through its data inputs at the next edge, and the slave's request clears at ``clk_cfg`` edges while the link reset is asserted.
- ``core_up`` takes the pin through the synchronizer's stages that clear at once, so the slave still stops offering within two ``clk_cfg`` cycles.
- A command is performed at the third ``clk_core`` edge after its handshake at the earliest. The locked bench's COUNT read handshaken 1 ns before a core reset then waits for the reset's end and reads 0, as the bench demands. In run ``axi`` register accesses were answered in cycle 3 and reads of COEF in cycle 4 (6 core cycles from handshake to response for registers, 8 for COEF reads against 6 before). The interface's *AXI4-Lite slave* gives every answer cycle.
- Each calibration lane's read select is set through its data input. A first layout showed its set pin's late edge reaching the write block (below).

The model follows the new cycles (``crossing/model.patch``: the core clears at the second edge, the registers at the third, and at once in test mode).

Benches and checks
------------------

========================================================== ===============================================
run                                                        result
========================================================== ===============================================
locked bench, release 1.5's RTL, four lanes                24 of 24, both simulators
locked bench, three-lane copy                              24 of 24, both simulators
metal ECO's bench on release 1.5's RTL, both lane counts   24 of 24 and 24 of 24, both simulators
``make crossing_check``                                    4 scenarios, 8 resets placed, 0 changes
``make test_crossing_check`` (release 1.4's RTL)           fails in all 4 scenarios, 154 changes
========================================================== ===============================================

The crossing check places each reset 3 ns after a ``clk_core`` edge and 40 ps before the next, during a COEF write blocked by a lane read, during a performed COEF write, and under traffic, and compares about 85 signals (the handshake, the register outputs, every macro's pins and every port clock enable) with their values after the last edge.
It runs on RTL in zero-delay simulation only, watches only the signals named, and does not place a reset during a COEF read.

Layout
------

The first layout of the mended RTL missed the placement gate on the assigner's loop:

=============================================== ================= =========== ===============
run                                             placement gate    tree gate   sign-off slack
=============================================== ================= =========== ===============
release 1.5, flow as it was                     -0.032 ns         +0.054 ns   +0.062 / +0.084
same, setup margin 0.20 ns at placement         -0.136 ns         n/a         n/a
synthesis held to the tree allowance            +0.129 ns         +0.115 ns   not run
same, lane read select set through its input    +0.424 ns         +0.043 ns   see below
=============================================== ================= =========== ===============

The first row was routed past its gate as a probe only.
The worst path at placement was ``correction`` to ``stored_rows`` through eight ``fa_2`` cells in a row (6.2 ns).
Synthesis had aimed at the SDC's 0.40 ns of uncertainty, while the placement stages add the tree's 0.48 ns allowance, so synthesis mapped the loop for a period that placement then did not give it.
``tools/synth.tcl`` now reads the allowance wherever the flow sets one (the compact and the three-lane trial), and synthesis gave 45,042 cells.
The three-lane trial's placement gate read +0.919 ns after the change.

The mend asserts each reset at an edge, which helps only if the clear then settles within the cycle.
The timer leaves paths through clear and set pins out and checks the tree at its release alone, so ``make compact_reset_timing`` times them (``sta_preset_clear_arcs_enabled``) from the last stage of ``u_core_reset``.
On the layout before the lane fix::

    FAIL  link registers, max ss_100C_1v60: slack -3.274 ns to u_cfg.xmap[92]$_DFFE_PP_/D
    FAIL  calibration macro port 0, max ss_100C_1v60: slack -2.266 ns to g_cmem3.u_cmem3.u_macro/csb0

The path ran from the lane's read select, set late by the reset tree (about 6 ns at ss), through the write block to ``perform``.
``core_up`` blocks ``perform`` from the same edge on, but the timer cannot see that, so the read select is now set through its data input.
An earlier probe with the link domain still cleared through pins had shown the clear of ``XMAP``, ``LINE_ROW`` and ``GATE`` reaching the assigner's ``correction`` registers 4.95 ns late, which is why the link domain clears through its data inputs.

On the released layout::

    PASS  link registers, max ss_100C_1v60: slack 1.774 ns to u_cfg.result_data[3]$_DFFE_PP_/D
    PASS  link registers, min ff_n40C_1v95: slack 1.469 ns to u_cfg.result_data[15]$_DFFE_PP_/D
    PASS  calibration macro port 0, max ss_100C_1v60: no path through a clear pin, 172 pins
    INFO  prediction macro pins, max ss_100C_1v60: slack -2.025 ns to u_pmem3.u_macro/din0[30]
    INFO  clock gate enables, max ss_100C_1v60: slack -1.503 ns to u_pmem1.u_port0_clock.u_gate/GATE

The last two lines are reported, not held (C8): the prediction words are written again before a frame uses them after a core reset, and each gate's enable is held high by the synchronizer's own output, which reaches it as a timed path.

Sign-off
--------

The whole run of ``signoff/lpe_compact.toml`` (8 cores, ``--record``, beside CI's run) at commit d64b590, whose flow inputs last changed at c436f6c, gave SIGNOFF PASS with 30 checks passed in 51 minutes, setup +0.120 ns and hold +0.059 ns::

    PASS  frozen       2 of 2 items passed, 647 s
    PASS  slack        45 of 45 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 1229 s
    PASS  lvs          10 of 10 items passed, 2086 s
    PASS  drc          3 of 3 items passed, 3044 s
    SIGNOFF PASS lpe_compact: 30 passed; not applicable: rebuilt, levels, faults, record

A first whole run had failed ``frozen`` alone, because the speed grade's finished layout, which the check compares ports and pin order with, had not been built on this machine (``make fast``), so CI now builds it before the layout groups.
The clean clone of CI built a ``compact.def`` equal byte for byte to the one signed off.

========================== ================= =================
figure                     release 1.3       release 1.5
========================== ================= =================
setup slack, ss            +0.133 ns         +0.120 ns
hold slack, ff             +0.082 ns         +0.059 ns
workload power, tt         104.6 mW          105.5 mW
clock slew at registers    124.8 ps          113.0 ps
``clk_core`` mean, ss      4.787 ns          6.613 ns
cells at synthesis         43,392            45,034
cell area                  583,822 um2       598,642 um2
mutants, control           96.7% / 95%       100% / 95%
lines and branches         100% / 100%       100% / 100%
========================== ================= =================

The surviving control mutant is ``u_pmem3.port1_enable`` stuck at 1, as at three lanes. A port that is never used and is clocked in every cycle reads nothing, so no bench output can show it, and it stays listed.
The tree is 1.8 ns deeper than release 1.3's at ss. Its skew at the port registers stays within the limit, and no timing exception was added for it.

The spare check misses on one cell (``compact_spare_distance`` in ``signoff/pending``): a scan-enable inverter that repair placed in the west row channel lies 279.8 um from the nearest island, against 250 um. The other spare checks pass with 100 islands at 1.77% of the cell area.

Unchecked
---------

- The crossing check runs on RTL, and the clear-pin timing covers the core reset from its last stage only. Neither covers the slave's own asynchronous reset, which reaches only the slave and the request register's data input.
- An address handshake that the slave's reset cuts in the setup window of a ``clk_cfg`` edge may or may not be taken. The request register then has half a ``clk_cfg`` cycle to settle before the core end samples it, and the core end is cleared before it could perform it.
- The metal ECO's mutation probes and address check ran on release 1.4's RTL and are not run on release 1.5's.
