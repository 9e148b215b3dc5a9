Metal ECO
=========

The metal ECO adds ``PREDICT`` and nominal prediction (*Nominal prediction*) to the compact derivative's finished layout, in its spare cells and in metal, as a fix after tape-out would be made.
``make metal`` (8 threads, commit 4fc9ec0, in ``build/metal``) took the compact's finished database, applied the change list and routed the changed nets in 2 minutes 20 seconds, most of it extraction and timing.
The fix uses 17 spare cells in islands 33, 81 and 84, adds, removes, moves and resizes no cell, and leaves met5 and via4 unchanged.
``signoff run signoff/lpe_metal.toml --record`` judged it whole: SIGNOFF PASS, 30 checks passed, setup +0.133 ns, hold +0.082 ns and 104.6 mW, all three equal to the compact's.

Address
-------

The locked bench's random runs read and write free words anywhere in 0x01C to 0x03C and 0x080 to 0x7FC.
``make metal_address_log`` runs all twelve locked runs on release 1.3's RTL in both simulators with a logger bound to the top, and lists the free words that any run touched (``build/metal/reports/address_log.txt``):

=========== =================================================== ===================================
word        the simulator                                       Verilator
=========== =================================================== ===================================
0x01C       axi read, axi write                                 axi read, axi write, random 3 write
0x020       axi read, axi write, random 2 write, random 4 write axi read, axi write
0x02C       random 3 write                                      random 1 write
0x030       random 1 read, random 2 read                        random 1 read, random 2 read
0x034       random 1 write, random 3 write                      none
0x038       random 5 write                                      random 5 write
0x03C       axi read, axi write                                 axi read, axi write
0x080       axi read, axi write                                 axi read, axi write
0x084       axi read, axi write                                 axi read, axi write
0x100       axi read, axi write                                 axi read, axi write
0x348       random 5 write                                      none
0x34C       random 2 read                                       random 2 read
0x368       random 1 write                                      none
0x380       random 3 read                                       random 3 read
0x3A4       none                                                random 1 write
0x400       axi read, axi write                                 axi read, axi write
0x490       random 1 read                                       random 1 read
0x560       none                                                random 3 write
0x5E8       random 4 read                                       random 4 read
0x7D0       random 3 write                                      none
0x7FC       axi read, axi write                                 axi read, axi write
=========== =================================================== ===================================

The two simulators draw different random streams, so the sets differ: 0x034, which no Verilator run touches, is written by two of the other simulator's runs. No run reads or writes any word from 0x404 to 0x41C.
Among the untouched words, 0x404 (word 0x101) decodes from nets that the finished netlist already has: ``command_address[8]``, bits 7 to 3 at zero (``net5467``), bit 9 at zero (``_04115_``) and bits 2 to 0 at 001 (``_16499_``), so three two-input gates find it.
0x408, 0x410, 0x418 and 0x41C decode the same way, each with a net of its own for bits 2 to 0, and 0x404 takes the one nearest to island 33 (26 um).

Cones
-----

``eco/metal/cones.py`` simulates the synthesis of the patched RTL and the compact's finished netlist from the same random values on every source, matched by name, and compares each register's data input.
A random pass finds only ``col_use_memory``, since a random command address almost never hits one word, so a second pass holds the command address at 0x101::

    registers compared 5704, passes 2 of 1024 random patterns
    registers whose data input differs 3
      differs  u_input.col_use_memory$_DFF_PP0_                 pass 0 in 250, pass 1 in 238
      differs  u_cfg.result_data[0]$_DFFE_PP_                   pass 1 in 68
      differs  u_cfg.result_error$_DFFE_PP_                     pass 1 in 66
    registers only in the reference 2
      only     u_cfg.predict_nominal$_DFFE_PP0P_
      only     u_input.frame_nominal$_DFF_PP0_

The equivalence check's first try on the same pair named the same cone (``result_error``, at ``_39620_``, "the complement of the golden's ``u_cfg.is_predict``") before it stopped at its first difference.

Change list
-----------

The nodes of ``eco/metal/nodes.txt`` are written over existing nets, and ``eco/metal/change_list.py`` gives each a spare cell:

=================== ===== =================== =====================================================
node                kind  spare cell          function
=================== ===== =================== =====================================================
``predict_high``    nand2 ``spare_81_nand_0`` not (address bit 8 and bits 7 to 3 at zero)
``predict_low``     nand2 ``spare_33_nand_0`` not (bit 9 at zero and bits 2 to 0 at 001)
``predict_hit``     nor2  ``spare_33_nor_0``  the command is at 0x404
``predict_write_n`` nand2 ``spare_33_nand_1`` not (a register write at 0x404)
``predict_next``    mux2  ``spare_33_mux``    the register's next value
``predict``         flop  ``spare_33_flop``   ``PREDICT.nominal``, reset by the configuration reset
``predict_wire``    buf   ``spare_33_buf``    carries the register to its four loads
``value_low``       inv   ``spare_33_inv_0``  bit 0 of the register value
``value_predict``   a21oi ``spare_33_aoi``    read data bit 0, in place of ``_24965_``
``error_decoded_n`` inv   ``spare_33_inv_1``  not (a decoded address)
``error_predict``   nor2  ``spare_33_nor_1``  no error at 0x404, in place of ``_39620_``
``frame_load_n``    nand2 ``spare_84_nand_0`` not (an accepted ``frame_start`` column)
``frame_next``      mux2  ``spare_84_mux``    the frame copy's next value
``frame``           flop  ``spare_84_flop``   the frame's copy, reset by the core reset
``frame_ok_n``      inv   ``spare_84_inv_0``  not ``frame_ok``
``use_memory``      nor2  ``spare_84_nor_0``  ``frame_ok`` and not the next copy
``use_memory_wire`` buf   ``spare_84_buf``    drives ``col_use_memory``'s D, 294 um away
=================== ===== =================== =====================================================

Three pins change nets: ``_62560_/A2`` (the o21ai that loads ``result_data[0]``), ``_76897_/A2`` (the a21oi that loads ``result_error``) and ``col_use_memory``'s D pin.
32 spare pins come off their ties, and 35 nets change their pins, 15 of them new.
Both flops keep their ``clk_core`` leaves and their places in the scan chains, so the flush finds the compact's chain lengths.

New nets against the spare distance
-----------------------------------

The list's estimates (a spanning tree over the pins, 0.21 fF/um and 0.5 ohm/um, the driver's table at ss for an input slew of 0.15 ns) against the routed nets, with the worst slack through each at ss (setup) and over both corners (hold), from ``build/metal/reports/metal_nets.txt``:

======================== ======== ====== ======== ===== ====== ======
net                      estimate routed estimate wire  setup  hold
                         (um)     (um)   (ns)     (pF)  (ns)   (ns)
======================== ======== ====== ======== ===== ====== ======
``eco_predict_high``     207.8    215.9  0.393    0.052 +5.916 +0.547
``eco_predict_wire``     163.3    172.0  0.360    0.049 +8.360 +0.401
``eco_use_memory_wire``  265.1    293.8  0.391    0.077 +4.146 +0.370
``eco_frame_next``       15.1     13.6   0.748    0.004 +4.146 +0.316
``eco_predict_next``     10.1     6.4    0.703    0.002 +5.916 +0.298
``eco_value_predict``    11.8     13.3   0.206    0.003 +3.340 +0.453
``eco_error_predict``    5.5      4.5    0.160    0.002 +4.321 +0.536
``net10334`` (reset)     265.3    237.9  0.459    0.051 +6.449 +1.221
``net10273`` (reset)     308.4    317.9  0.509    0.073 +7.073 +0.956
``spare_84_flop_scan_q`` 25.9     17.6   0.696    0.005 +8.786 +0.205
======================== ======== ====== ======== ===== ====== ======

The other new nets are under 16 um.
The long ones are those between islands and the logic they serve: island 81 lies 195 um from island 33, and island 84 about 260 um from ``col_use_memory``, since each island's nearest neighbour is 136 um away (the median over the 102).
Against the stated distance of 250 um from any logic cell to an island, the ECO's longest net ran 294 um and cost a ``buf_4`` and 0.39 ns, with 4.1 ns to spare, so at this period the distance costs a fix buffers rather than timing.
The flow's worst setup at ss read 0.022 ns before and after the ECO.
A first list that took ``first_frame_start``'s own Q net lowered it to 0.013 ns, because that net lies on the flow's worst path, and the list now takes its copy behind ``rebuffer18568``, with 7 ns to spare (review E5).

Routing
-------

The apply step destroys the wires of the 35 changed nets alone and routes them incrementally: global route, then detailed route, which took 1.3 s and ended with 0 violations.
The global router found two antenna violations and mended them by layer jumps (two jumpers, which are wires), and ``check_antennas`` then found none, so no diode was needed.
A first list gave 8 slew misses at 0.75 ns, on ``_39619_``, whose ``_0``-size driver took the extra load, and on ``spare_33_flop/Q`` with five loads over 170 um. The list now inverts ``_39620_`` in the island and drives the register's loads through the island's ``buf_4``.

``make metal_wires`` compares the wiring with the compact's, net by net::

    NETS: 74402 before, 74417 after, 43 with other wiring
      rerouted nets named by the change list 35, others 8
    segments and vias differing on li1: 97, mcon: 97, met1: 580, met2: 428, met3: 220, met4: 45,
      via: 245, via2: 121, via3: 75
    SPECIALNETS: 2 before, 2 after, 0 with other wiring
    PASS  wires: met5, via4 unchanged

The router moved 8 nets that the list does not name (``_06631_``, ``net17358``, ``net37759``, ``net39317``, ``net6722``, ``net6737``, ``u_cfg.line_row[32]``, ``u_cfg.run``), so sign-off counts 43 nets rerouted.
The fix changes the masks li1, mcon, met1, via, met2, via2, met3, via3 and met4, and leaves met5 and via4, the power grid's, as they were.

.. image:: images/metal_change.png

The picture (``make metal``, ``build/metal/reports/metal_change.png``) draws the shapes that differ from the compact's, bright over the dimmed layout, from x = 1,120 to 1,720 um and y = 200 to 620 um: met1 blue, met2 red, met3 green, met4 yellow.
Islands 33 and 84 sit in the band below the north-east channel, and the nets to island 81 and to the address register climb the channel.
The whole layout (``runs/images/metal_routed.png``, from ``build/metal/reports/metal.png``) looks as the compact's.

Sign-off
--------

``signoff run signoff/lpe_metal.toml --record`` ended SIGNOFF PASS with 30 checks (``rebuilt``, ``levels`` and ``faults`` not applicable)::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  antenna      1 of 1 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43

=============================== ============== ==============
figure                          compact        metal ECO
=============================== ============== ==============
setup slack, ss_100C_1v60       +0.133 ns      +0.133 ns
hold slack, ff_n40C_1v95        +0.082 ns      +0.082 ns
workload power at tt            104.57 mW      104.57 mW
static IR drop                  0.037%         0.037%
clock slew at registers, tt     124.8 ps       124.8 ps
wire length                     3,439.0 mm     3,439.7 mm
cells at synthesis              43,392         42,970
mutants caught, all / control   96.7% / 95%    96.7% / 95%
=============================== ============== ==============

The synthesis of the patched RTL has 422 cells fewer than the compact's own synthesis, which is the reference for equivalence only. The layout's cells are the compact's.
Sign-off's gate-level runs take only the design's bench, and extra benches do not count at ``--release``, so at gate level sign-off proves the new function by equivalence alone (``equiv`` against the patched synthesis, ``rtl`` against the patched RTL).
The project also runs the ECO bench on the ECO netlist (``make metal_bench_netlist``, 12 of 12 runs in the simulator, with the kit's cell models) and proves the netlist equal to the patched RTL (``make metal_equiv``).
In Verilator on the kit's zero-delay cell models the same runs failed, 11 of 12, at the calibration outputs (``z``). The locked bench fails the same way there on the compact's signed-off netlist of release 1.3 (``workload`` and ``coef``, the first mismatch at line 1's ``z`` of column 0), so the fault lies in that harness, where a gated clock races its data, and not in the fix. The netlist bench therefore runs in the simulator, as the scan flush and the reset checks do, and Verilator is kept to the RTL.
The default draw of sign-off's mutants put none of its 50 in the new logic, so the project's own probes of that logic stand in.
Three more draws (``--only mutants --seed`` 2, 3 and 4) put two there, and the ECO bench caught both: ``u_cfg.is_predict`` stuck at 0 (run ``registers``) and ``accept && first_frame_start`` stuck at 1 in the frame copy's select (run ``switch``).

Benches and probes
------------------

- The locked bench passes all 24 runs on the patched RTL with the patched model (``make metal_test``), which shows that nothing else moved.
- The ECO bench, written from the specification, passes its 12 runs in both simulators (``make metal_bench``): registers and responses with full and partial strobes, each reset alone in mid-traffic with an access in the first cycle after it, the mode set and cleared inside frames with corrections beyond ``GATE.rows``, frames across ``frame_ok``, a jump scene that tracking loses in every column and nominal prediction keeps, broken ``frame_start`` columns around writes, a ``LINE_ROW`` move inside a nominal frame, and random runs.
- 13 mutation probes of the new logic (``make test_metal_mutants``): 12 fail the bench. The frame copy's reset value is listed as a miss, because the copy is always loaded before ``frame_ok`` can rise.
- The random test passed seeds 1 to 1,000, and 999 of 1,000 with broken columns. Seed 679 fails on the model, not the design, when a second write meets a frame start before the two sides of an earlier one agree.

The reference model follows both values of a write that meets a frame start, since either is allowed. It then accepts each beat from either side, so it does not check that a frame stays on one value, nor which value the design took, and it checks ``COUNT.drops`` only against the range of the two.

The three-lane work has since replaced this model with one that follows every history of the frames' values and faults a frame that changes side, and seed 679 passes (*Three-lane bench and model*). The figures above are those of release 1.4.

Own checks
----------

============================ ==================================================================
check                        result
============================ ==================================================================
spare check with the list    17 cells on the listed nets, 2,012 other spare inputs tied, outputs open, worst distance 216.8 um
scan flush                   8 chains of 725 and 726, as the compact's
reset checks on the netlist  both resets, each alone, 0 unknown values
banned cells                 0 in the synthesis and in the ECO netlist
hold share                   1.30%
clock report                 equal to the compact's, but ``clk_cfg``'s mean 1 ps later (4.855 ns at ss, 1.722 ns at ff)
views, model check           9.3 ps at worst (ss), the probe fails as it must
equivalence                  the ECO netlist equal to the patched RTL
ECO bench on the netlist     12 of 12 runs in the simulator
============================ ==================================================================

What failed on the way: the spare cells and their tie nets are kept from repair, and the first apply stopped on them (ODB-0370, ODB-0372). Escaped brackets in the database's net names hid a changed net from the list's comparison. The clock report first read estimated wires, since it looks for the parasitics by the stage's name.

Not run
-------

- The trial of a fix in the ``clk_cfg`` slave: all spare flops are on ``clk_core`` (review D5), and ``PREDICT`` lives in the ``clk_core`` register file, so this fix did not need one.
- The compact's tree is frozen, so its skew of 0.444 ns at ss against the speed grade's 0.318 ns, with the builder's trunk, stays as it was.
- 25 of 3,995 further seeds of the locked bench's random test fail on a ``COUNT`` read on release 1.3's RTL too (review E8), which the locked bench's twelve runs do not reach. The interface has since stated the counters' cycles and the model follows them, which closes E8 (*Three-lane bench and model*).
