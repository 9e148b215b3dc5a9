Speed grade
===========

The 84.48 MHz speed grade is release 1.1's RTL built again by the whole flow at 11.837 ns on the updated kit (``make fast``, 8 threads, commit 39d902e), in ``build/fast``.
The flow bars the banned cells from synthesis on, times on the kit update's scaled wire model and extracts with its scaled rules, and keeps the release core of 3,483.12 x 1,740.80 um.
``signoff run signoff/lpe_fast.toml --record`` judged the finished layout whole: SIGNOFF PASS, 30 checks passed, 101.5 mW against the 109.0 mW bound, setup +0.220 ns and hold +0.097 ns.
No RTL change was needed, so ``fast/rtl.patch`` is empty and the speed grade's RTL is release 1.1's.

Placement
---------

Synthesis at 11.837 ns with the banned cells barred gave 41,880 cells (39,958 at 13.02 ns) for the same 2.63 mm2 of cell area.
Placed on the release floorplan, with scan flops, the clock gates, the SRAM port gates, OCV and the 0.4 ns setup uncertainty in, on the scaled wires and with ideal clocks, the worst setup slack at ``ss`` was +0.730 ns, against +0.765 ns for the 76.8 MHz grade at 13.02 ns::

    from unit -> to unit          endpoints     worst  worst path
    u_assign -> u_assign                 43     0.730  u_assign.correction[62] -> u_assign.stored_rows[46]
    g_cal[0] -> g_cal[0]                  3     0.905  g_cal[0].u_cal.square_c1[1] -> g_cal[0].u_cal.product_linear[15]
    g_cal[2] -> g_cal[2]                  5     0.909  g_cal[2].u_cal.square_column[2] -> g_cal[2].u_cal.product_lateral[11]
    g_cal[1] -> g_cal[1]                  6     0.919  g_cal[1].u_cal.square_column[3] -> g_cal[1].u_cal.product_lateral[11]
    g_cal[3] -> g_cal[3]                  2     0.921  g_cal[3].u_cal.square_c1[2] -> g_cal[3].u_cal.product_linear[16]
    u_input -> u_assign                  11     0.924  u_input.col_use_memory -> u_assign.match_distance[82]

Every other unit pair, the configuration registers to the calibration macros' closing registers among them, had more than 1.0 ns.
Scaling the power ECO's sign-off slacks had put the assigner's loop about 1.5 ns short over its two cycles.
That estimate kept the netlist mapped for 13.02 ns, where synthesis had traded the loop's spare time for area.
At 11.837 ns synthesis mapped ``match_line`` to ``correction`` with 0.04 ns to spare at its own estimate, 11.08 ns of arrival where the 13.02 ns netlist had taken 12.28 ns, so the gain came from the loop's logic as mapped, and the middle register stayed where it was.
With the placement gate met, no timing report called for an RTL change.

Clock tree and routing
----------------------

The tree is the flow's own, as at 76.8 MHz (*Clock tree*), with nothing new tried: the tree builder on ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, and ``clk_cfg`` balanced to ``clk_core`` by a chain of ``clkbuf_4`` at its port, 15 of them here.
Because the SRAM port gates are in the netlist from synthesis, the tree was built through them and the macro clock pins lie inside the register spread.

=================== ========================= =========================
figure              ``ss_100C_1v60``          ``ff_n40C_1v95``
=================== ========================= =========================
``clk_core``        4.673 to 4.991 ns, mean   1.700 to 1.812 ns, mean
                    4.833 ns, skew 0.318 ns   1.760 ns, skew 0.113 ns
``clk_cfg``         4.799 to 4.973 ns, mean   1.709 to 1.769 ns, mean
                    4.931 ns, skew 0.175 ns   1.758 ns, skew 0.060 ns
balance             ``clk_cfg`` +0.099 ns     ``clk_cfg`` -0.003 ns
port registers      within 0.141 ns of the    within 0.052 ns of the
                    mean                      mean
SRAM clock pins     4.696 to 4.897 ns         1.695 to 1.785 ns
=================== ========================= =========================

From placement to the tree the worst internal path lost about 0.5 ns, about the derate of a 4.8 ns insertion, and ``u_input`` to ``match_distance`` became the worst at +0.241 ns.
Routing read -0.864 ns at ``ss`` on the recovery paths from ``test_mode``, which the flow leaves free, and +0.018 ns inside the assigner; global routing left no gcell edge without free tracks.
The repair stage on extracted wires brought setup to +0.124 ns and hold at ``ff`` to +0.107 ns, with the address predrivers' slew mended in its second round.

=============== ========= ========= ========= =========
stage           setup ss  setup ff  hold ss   hold ff
=============== ========= ========= ========= =========
place_detail    +0.730    n/a       n/a       n/a
cts             +0.066    +3.583    +0.448    +0.096
route           -0.864    +3.144    +0.518    +0.106
repair          +0.124    +3.912    +0.486    +0.107
finish          +0.123    +3.910    +0.486    +0.107
ECO             +0.123    +3.910    +0.486    +0.107
sign-off        +0.220              +0.097
=============== ========= ========= ========= =========

The flow's figures before the tree use ideal clocks and time the functional mode with ``scan_en`` and ``test_mode`` free; sign-off's are the worst over both modes and three corners.

First sign-off and the ECO
--------------------------

The first whole sign-off of the finished layout failed one check::

    FAIL  electrical   18 of 19 items passed, 358 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axil_awaddr[11], s_axil_awaddr[8]

``buffer_ports`` had put a ``buf_2`` at every pin in detailed placement, and the setup repair right after it had taken two of them off again (in the 76.8 MHz flow it took none).
``fast/eco.tcl`` mends this on the routed database: every signal port whose net meets other logic than a buffer or a diode gets a ``buf_2`` at its pin, the unchanged cells stay locked while the new ones are legalized, and the touched nets are routed again.
It found four such ports (``col_data[150]``, ``col_data[152]`` and the two above), rerouted 8 nets with no router or antenna violation, and left the slacks within 2 ps.
``eco/finish.tcl`` then filled the layout and wrote its final views.

Sign-off
--------

The whole run on the ECO's layout (``--record``, with the frozen check against a power ECO build of the same scripts in another folder):

=============================== ==================
figure                          ``lpe_fast``
=============================== ==================
verdict                         PASS (30)
setup slack, both modes         +0.220 ns (ss)
hold slack, both modes          +0.097 ns (ff)
worst ``col_`` / ``prof_``      +2.442 / +3.322 ns
worst ``s_axil_`` in / out      +5.538 / +6.643 ns
``power_mw`` at tt              101.53 (SRAMs 56.5)
static IR drop                  0.036%
SRAM address pin slew, ss       0.0374 ns
clock slew at registers, tt     146.7 ps (150)
mutants, all / control          96.7% / 95%
lines / branches                100% / 100%
cells at synthesis              41,872
=============================== ==================

The frozen check found the ports, pins, pin order, outline, met5 and via4 equal to the power ECO layout's, with nothing excepted.
Equivalence proved the layout against the speed grade's synthesized netlist, and the rtl check compared that netlist with the RTL, where 252 of 17,836 compare points (products in the calibration lanes) rest on random cycles.
The project's own checks on the finished layout: 0 banned cells in every netlist of the flow, hold buffers at 1.55% of the cell area, eight chains of 713 flops, the floorplan check (143 items), the clock report with every section, and the views' model check at 9.7 ps at worst (ss) against its 20 ps tolerance, with its probe failing as it must.

``runs/images/fast_routed.png`` is the picture of the speed grade's layout that ``make fast`` draws from its GDS.
The assigner and input stage sit under the prediction columns, the calibration lanes under the calibration columns, and the west end and east quarter of the band stay nearly empty, as in the 76.8 MHz layouts.

Open and not run
----------------

- The clock slew at the register pins is 146.7 ps at tt against the 150 ps limit, 3.3 ps to spare. Release 1.3 traced it to one leaf, ``clknet_leaf_52_clk_core`` on a ``clkbuf_8``, whose routed wire came out a third heavier than the tree builder's estimate (*Compact derivative*, Clock tree).
- Found in release 1.3: the speed grade's synthesis read ``constraints/fast/lpe_func.sdc`` but not the ``lpe_common.sdc`` that it sources from the folder above, since synthesis reads only from folders that it is given (SDC-002 in its log). It mapped without the common driving cells, loads, derates and the 0.75 ns slew limit. The layout stages and sign-off read the whole file, and the layout met every limit, so the released speed grade stands as built; the compact derivative's synthesis reads both folders.
- The model check on views written from the flow's ``finish.odb`` before the ECO failed on one figure: ``s_axil_araddr[8]`` setup at tt, where the model read 20.8 ps less slack than flat timing (17 ps at ss and 18 ps at ff). The model's setup table itself holds the difference at that port's transitions, so it is not interpolation. On the ECO's layout, whose views are the hand-off, the same port agrees within the tolerance and the worst figure is 9.7 ps. The cause was traced later (release 1.3): in ``finish.odb`` setup repair had taken off the buffer at ``s_axil_awaddr[8]``, so that port drove pin A2 of the ``a22oi_1`` gate ``_60882_`` whose pin B2 lies on ``s_axil_araddr[8]``'s path. The model writer holds every other input at its own ``max_transition`` (0.745 ns here, 0.750 ns at A2), while the check's flat run drives that port with the ``buf_2`` of ``lpe_common.sdc`` (0.145 ns at A2). The slower side input raised the gate's output slew from 0.161 to 0.219 ns, and the ``clkbuf_4`` after it took 20.4 ps longer; flat timing with only that port at 0.745 ns matched the model's table within 0.01 ps. The model is pessimistic, not wrong, and the check's method shows it only where an input port drives logic that it shares with another port's path, which a missing port buffer causes; on the hand-off views every data input meets a buffer first and no input figure is off by more than 2.8 ps.
- Figures through the SRAMs rest on their typical-only view (speed grade review, finding V5). A probe timed the hand-off netlist and SPEF at ss with the flow's constraints and raised the macro's late cell derate from 1.10 to 1.60 in steps of 0.10: the worst path from a macro output went from +1.37 to +1.17 ns (``u_pmem`` read data to ``u_assign.stored_rows``), and the worst path into a macro stayed at +1.73 ns. So the read paths hold for a clock-to-data time up to about three times the typical view's, but not for the 100 C figure of a sibling macro that the review quoted. The probe is not a committed check.
- The tree was not tuned; the ECO changed no clock net.
