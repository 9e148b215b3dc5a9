# Yaroslavl-LPE

Yaroslavl-LPE is the multi-line laser profile engine of a triangulation sensor ASIC.
It takes the peak candidates of a 1,024-column imager, labels each with one of eight laser lines, refines its row to 1/256 of a pixel, and converts it into range and lateral position, one profile of eight points a column.
The block is one flat hardened level, `lpe` (top module `lpe_top`), on sky130A with the hd cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, in two speed grades: 76.8 MHz (releases 1.0 and 1.1) and 84.48 MHz (release 1.2), with one outline and one set of pins, a compact derivative of the 84.48 MHz grade in a 4.10 mm2 outline with spare cells (release 1.3), a metal-only functional ECO of the compact derivative, made in its spare cells, that adds the `PREDICT` register and nominal prediction (release 1.4), and release 1.4's function with its reset crossings mended, laid out again by the compact derivative's flow (release 1.5).

![Placed block](doc/images/lpe_placed.png)

The picture shows the placed block (`make readme_picture`): prediction memories in the west, calibration tables in the east, and the logic band along the south edge, where both streams are pinned.
The routed layout is drawn in `runs/images/routed.png`, the speed grade's in `runs/images/fast_routed.png`, and the compact derivative's in `runs/images/compact_routed.png`, with its congestion map in `runs/images/compact_congestion.png`. The picture draws no key, and this caption holds it: red marks horizontal and blue vertical gcell edges over the adjusted capacity, purple both, and brighter colour more tracks over. `runs/images/metal_change.png` draws the shapes that the metal ECO changes. The three-lane derivative's trial placement is drawn by unit in `runs/images/lane3_units.png`, with its congestion map in `runs/images/lane3_congestion.png`, whose key is the same.

## Targets at 76.8 MHz

Figures come from the runs named, at the commit given; `runs/` holds the records.
"Sign-off" is the whole run of the sign-off command on the finished layout of the flow of commit 6818cdb at the locked outline (*Whole sign-off at 2:1*), "ECO sign-off" the whole run of `signoff/lpe_eco.toml` on the kit-update ECO of that layout (*Kit-update ECO on the signed-off layout*), and "power ECO sign-off" the whole run of `signoff/lpe_power.toml` on the power ECO of the ECO layout (*Power ECO on the kit-update layout*); all three gave SIGNOFF PASS.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at ss_100C_1v60, both modes | slack at least 0 | +0.678 ns | sign-off, 6818cdb |
| hold at every corner, both modes | slack at least 0 | +0.090 ns (ff_n40C_1v95) | sign-off, 6818cdb |
| placed timing at ss, ideal clocks | WNS at least -0.65 ns | +0.765 ns | `make place_detail`, 6818cdb |
| frame cycles at full input rate | at most 2,048 | 2,048 | bench `workload`, sign-off, 6818cdb |
| latency, first beat in to last beat out | at most 24 cycles | 20 | bench `workload`, sign-off, 6818cdb |
| standard cells | about 38,000 | 39,950 at synthesis, 56,213 placed (fill left out) | sign-off, 6818cdb |
| utilization (cells with scan growth, taps and macros over the core) | 45% at the floorplan | 45.02% | `make check_floorplan CHECK_STAGE=floorplan`, 6818cdb |
| outline | about 2:1; die 5.98 to 6.29 mm2 | 3,492.32 x 1,746.24 um, 2.000:1, 6,098,429 um2 | sign-off goals, 6818cdb |
| static IR drop per rail | at most 3% | 0.05%, fed at the met5 pins | sign-off, 6818cdb |
| hold buffers | under 8% of cell area | 0.92% | `make hold_share`, 6818cdb |
| SRAM address pin slew | 0.04 ns | 0.0369 ns at ss, 0.0246 ns at tt, 0.0191 ns at ff | sign-off, 6818cdb |
| `clk_core` insertion delay and skew, ss | none set | mean 5.03 ns, 4.87 to 5.23 ns; port registers within 0.15 ns of the mean | `make clock_report CLOCK_STAGE=finish`, 6818cdb |
| `clk_core` insertion delay and skew, ff | none set | mean 1.82 ns, 1.75 to 1.90 ns; port registers within 0.07 ns of the mean | `make clock_report CLOCK_STAGE=finish`, 6818cdb |
| `clk_cfg` against `clk_core` inside the block | none set | +0.045 ns at ss, -0.002 ns at ff | `make clock_report CLOCK_STAGE=finish`, 6818cdb |
| clock slew at register pins, tt | at most 150 ps | 128.9 ps | sign-off, 6818cdb |
| DRC, LVS, antenna | clean | clean | sign-off, 6818cdb |
| mutants caught | 85% / 70% | 96.7% / 100% | sign-off, 6818cdb |
| lines and branches covered | 90% | 100% / 100% | sign-off, 6818cdb |
| setup after the kit-update ECO, scaled wires | slack at least 0 | +0.388 ns (ss_100C_1v60) | ECO sign-off, 61ec4a6 |
| hold after the kit-update ECO, scaled wires | slack at least 0 | +0.021 ns (ff_n40C_1v95) | ECO sign-off, 61ec4a6 |
| hold buffers after the ECO | under 8% of cell area | 1.42% | `make eco_hold_share`, 61ec4a6 |
| banned cells after the kit-update ECO | none | 0 of 59,389 instances (3,917 before) | `make eco_banned_cells`, 61ec4a6 |
| what the ECO keeps | ports, pins, pin order, outline, clock trees, met5 and via4 | no change | ECO sign-off `frozen`, 61ec4a6 |
| workload power at tt after the power ECO | at most 109.0 mW | 94.9 mW (121.1 mW before), 55.7 mW of it in the SRAMs | power ECO sign-off, 7633392 |
| setup after the power ECO, scaled wires | slack at least 0 | +0.388 ns (ss_100C_1v60) | power ECO sign-off, 7633392 |
| hold after the power ECO, scaled wires | slack at least 0, the ECO's own paths at 0.10 ns | +0.072 ns (ff_n40C_1v95); own paths +0.16 ns at worst | power ECO sign-off, 7633392 |
| hold buffers after the power ECO | under 8% of cell area | 1.48% | `make power_hold_share`, 7633392 |
| banned cells after the power ECO | none | 0 of 59,584 instances | `make power_banned_cells`, 7633392 |
| what the power ECO keeps | ports, pins, pin order, outline, met5 and via4, clock trees but for the 32 listed changes at the macros | no other change | power ECO sign-off `frozen`, 7633392 |
| scan chains after the power ECO | full scan in eight chains | 8 chains of 713 flops, flushed | `make power_scan_flush`, 7633392 |
| timing models against flat timing | within 20 ps, every port, corner and mode | 9.7 ps at worst (ss) | `make model_check`, 7633392 |

## Targets at 84.48 MHz

The speed grade is release 1.1's RTL built again by the whole flow at 11.837 ns on the updated kit and finished by its ECO (`make fast`), and "speed grade sign-off" is the whole run of `signoff/lpe_fast.toml` on it (*Speed grade*), which gave SIGNOFF PASS.
Its limits are the locked ones of the speed grade, and the project's own checks follow them.

| target | limit | measured | run, commit |
|---|---|---|---|
| placed timing at ss, ideal clocks, scaled wires | WNS at least 0 | +0.730 ns | `make fast_place_detail`, 39d902e |
| setup at ss_100C_1v60, both modes | slack at least 0 | +0.220 ns | speed grade sign-off, 39d902e |
| hold at every corner, both modes | slack at least 0 | +0.097 ns (ff_n40C_1v95) | speed grade sign-off, 39d902e |
| port paths at the 76.8 MHz budgets, ss | slack at least 0 | `col_` +2.442, `prof_` +3.322, `s_axil_` +5.538 in and +6.643 out (ns) | speed grade sign-off, 39d902e |
| frame cycles at full input rate, 11.837 ns | at most 2,048 | 2,048 | bench `workload`, speed grade sign-off, 39d902e |
| latency | at most 24 cycles | 20 | bench `workload`, speed grade sign-off, 39d902e |
| workload power at tt | at most 109.0 mW | 101.5 mW, 56.5 mW of it in the SRAMs | speed grade sign-off, 39d902e |
| outline, pins, pin order, met5 and via4 | those of the power ECO layout | no change, nothing excepted | speed grade sign-off `frozen`, 39d902e |
| die area | 5.98 to 6.29 mm2 | 6,098,429 um2 | speed grade sign-off, 39d902e |
| static IR drop per rail | at most 3% | 0.036%, fed at the met5 pins | speed grade sign-off, 39d902e |
| SRAM address pin slew | 0.04 ns at every corner | 0.0374 ns at ss, 0.0248 ns at tt, 0.0193 ns at ff | speed grade sign-off, 39d902e |
| clock slew at register pins, tt | at most 150 ps | 146.7 ps | speed grade sign-off, 39d902e |
| banned cells | none in any netlist of the flow | 0, synthesis to the ECO | `make fast_banned_cells`, 39d902e |
| hold buffers | under 8% of cell area | 1.55% | `make fast_hold_share`, 39d902e |
| scan | full scan in eight chains | 8 chains of 713 flops, flushed | `make fast_scan_flush`, 39d902e |
| lanes and macros | four lanes, all eight macros | 4 lanes, the RTL's default; 8 macros placed | `make fast_check_floorplan`, 39d902e |
| mutants caught | 85% / 70% | 96.7% / 95% | speed grade sign-off, 39d902e |
| lines and branches covered | 90% | 100% / 100% | speed grade sign-off, 39d902e |
| timing models against flat timing | within 20 ps | 9.7 ps at worst (ss) | `make fast_model_check`, 39d902e |

## Targets of the compact derivative

The compact derivative is the speed grade's RTL and constraints built by the whole flow on the updated kit in an outline of at most 4.10 mm2, with spare cells, and finished by its ECO.
The figures below are release 1.3's, built at ced2a06. `make compact` now builds release 1.5 in the same outline, whose figures follow the metal ECO's.
"Compact sign-off" is the whole run of `signoff/lpe_compact.toml` on it (*Compact derivative*), which gave SIGNOFF PASS. Its limits are the locked ones of the compact derivative.

| target | limit | measured | run, commit |
|---|---|---|---|
| die area | at most 4,100,000 um2 | 3,038.76 x 1,349.12 um, 4,099,652 um2 | compact sign-off, ced2a06 |
| aspect, long edge | 2.0 to 2.5:1, south | 2.252:1, south | `make compact_check_floorplan`, ced2a06 |
| utilization (cells with scan growth, spare cells, taps and macros over the core) | printed beside the die area | 66.63% at the floorplan, 69.84% placed | `make compact_check_floorplan`, ced2a06 |
| placed timing at ss, tree's derate allowed for | functional WNS at least 0 | +0.035 ns | `make compact_place_gate`, ced2a06 |
| timing after the tree, propagated clocks | functional WNS at least 0 | +0.185 ns | `make compact_tree_gate`, ced2a06 |
| global route | no overflow | no gcell edge short of tracks; 405 edges use part of the fifth of each layer held back for detailed routing, which then left 0 violations | `make compact`, ced2a06 |
| setup at ss_100C_1v60, both modes | slack at least 0 | +0.133 ns | compact sign-off, ced2a06 |
| hold at every corner, both modes | slack at least 0 | +0.082 ns (ff_n40C_1v95) | compact sign-off, ced2a06 |
| port paths at the 76.8 MHz budgets, ss | slack at least 0 | `col_` +1.788, `prof_` +4.119, `s_axil_` +4.322 in and +6.159 out (ns) | compact sign-off, ced2a06 |
| frame cycles and latency at 11.837 ns | at most 2,048 and 24 cycles | 2,048 and 20 | bench `workload`, compact sign-off, ced2a06 |
| workload power at tt | at most 109.0 mW | 104.6 mW, 56.5 mW of it in the SRAMs | compact sign-off, ced2a06 |
| ports and pin order | those of the speed grade | no change | compact sign-off `frozen`, ced2a06 |
| static IR drop per rail | at most 3% | 0.037%, fed at the met5 pins | compact sign-off, ced2a06 |
| SRAM address pin slew | 0.04 ns at every corner | 0.0377 ns at ss, 0.0251 ns at tt, 0.0196 ns at ff | compact sign-off, ced2a06 |
| clock slew at register pins, tt | at most 150 ps, aimed at 140 ps | 124.8 ps | compact sign-off, ced2a06 |
| `clk_core` insertion delay and skew | none set | mean 4.787 ns, skew 0.444 ns at ss; mean 1.732 ns, skew 0.133 ns at ff | `make compact_clock_report`, ced2a06 |
| spare cells | about 2% of the cell area, the mix, ties, an island within the stated distance | 102 islands of 12 cells, 1.85%, every logic cell within 216.8 um of an island (250 um stated) | `make compact_spare_check`, ced2a06 |
| banned cells | none in any netlist of the flow | 0, synthesis to the ECO | `make compact_banned_cells`, ced2a06 |
| hold buffers | under 8% of cell area | 1.30% before and after the ECO | `make compact_hold_share`, ced2a06 |
| scan | full scan in eight chains | 8 chains of 725 and 726 flops with the spare flops, flushed | `make compact_scan_flush`, ced2a06 |
| lanes and macros | four lanes, all eight macros | 4 lanes, 8 macros placed | `make compact_check_floorplan`, ced2a06 |
| mutants caught, coverage | 85% / 70%, 90% | 96.7% / 95%, 100% / 100% | compact sign-off, ced2a06 |
| timing models against flat timing | within 20 ps | 9.3 ps at worst (ss) | `make compact_model_check`, ced2a06 |

## Targets of the metal ECO

The metal ECO is the compact derivative with `PREDICT` and nominal prediction, made on its finished database in spare cells and in metal below met5, with no cell added, removed, moved or resized (`make metal`).
"Metal sign-off" is the whole run of `signoff/lpe_metal.toml` on it (*Metal ECO*), which gave SIGNOFF PASS. Its limits are the compact's locked ones, and its `[frozen]` table keeps the compact's ports, pins, pin order, outline, placement, base layers and clock tree, and met5 and via4.
Release 1.5 carries this function in its RTL, so the metal ECO's scripts stay in `eco/metal/` outside the build, `make signoff` and CI. They run at commit e76431e, the last at which `make compact` builds release 1.3's layout.
The layout was built by `make metal` and signed off at commit 4fc9ec0, which the table names. Its flow inputs (change list, apply step and settings) last changed at ec743c8, and the commits between the two changed only the ECO bench, the sign-off schedule and documents, so both commits build the same layout. The status table below names 4fc9ec0 in the same way.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells added, removed, resized, moved | none | 0, 0, 0, 0 | metal sign-off `frozen`, 4fc9ec0 |
| met5 and via4, the power grid | unchanged | unchanged; masks li1, mcon and met1 to met4 with their vias changed | metal sign-off `frozen`, `make metal_wires`, 4fc9ec0 |
| nets rerouted | given | 43: the 35 that the change list names and 8 neighbours | metal sign-off, `make metal_wires`, 4fc9ec0 |
| change list | spare cells only, buffers on long nets | 17 spare cells in islands 33, 81 and 84 (2 flops, 2 buf_4), 3 pins cut, 32 ties taken off | `make metal`, 4fc9ec0 |
| new nets against the spare distance (250 um stated) | recorded | longest 294 um routed, behind a buf_4, 0.39 ns estimated at ss, 4.1 ns to spare | `make metal`, 4fc9ec0 |
| setup at ss_100C_1v60, both modes | slack at least 0 | +0.133 ns (compact +0.133 ns) | metal sign-off, 4fc9ec0 |
| hold at every corner, both modes | slack at least 0 | +0.082 ns (ff_n40C_1v95) | metal sign-off, 4fc9ec0 |
| slew, capacitance, fanout | the limits | met | metal sign-off `electrical`, 4fc9ec0 |
| antenna | clean, no diode | clean; two antennas mended by the router's layer jumps | metal sign-off `antenna`, 4fc9ec0 |
| port paths at ss | slack at least 0 | `col_` +1.788, `prof_` +4.119, `s_axil_` +4.319 in and +6.156 out (ns) | metal sign-off, 4fc9ec0 |
| workload power at tt | at most 109.0 mW | 104.6 mW | metal sign-off, 4fc9ec0 |
| new function at gate level | proved | `equiv` against the patched synthesis and `rtl` against the patched RTL; the ECO netlist equal to the patched RTL | metal sign-off, `make metal_equiv`, 4fc9ec0 |
| locked bench on the patched RTL and model | passes unchanged | 24 of 24 runs in both simulators | `make metal_test`, 4fc9ec0 |
| ECO bench | from the specification | 24 of 24 runs in both simulators, 12 of 12 on the ECO netlist in the simulator | `make metal_bench metal_bench_netlist`, 860c5b7 |
| mutants in the new logic | caught, or a better test | 12 of 13 probes; the frame copy's reset value is unobservable and listed; both of sign-off's mutants drawn there in three further draws caught | `make test_metal_mutants`, `signoff run --only mutants --seed 2, 3, 4`, 4fc9ec0 |
| scan, resets, banned cells, hold share, spares | as the compact's | same chains and lengths; resets clean; 0 banned; 1.30%; 17 used, every other spare tied | `make metal_scan_flush metal_reset_check_netlist metal_banned_cells metal_hold_share metal_spare_check`, 4fc9ec0 |
| clock tree | unchanged | figures equal to the compact's but `clk_cfg`'s mean, 1 ps later | `make metal_clock_report`, 4fc9ec0 |
| timing models against flat timing | within 20 ps | 9.3 ps at worst (ss) | `make metal_model_check`, 4fc9ec0 |

## Targets of release 1.5

Release 1.5 is release 1.4's function with its reset crossings mended (`crossing/rtl.patch`, *Clocks, resets and modes* in the specification), built by the compact derivative's whole flow on the updated kit, with spare cells, and finished by its ECO (`make compact`).
"Release 1.5 sign-off" is the whole run of `signoff/lpe_compact.toml` on it at the compact's locked limits (*Reset crossings and release 1.5*), which gave SIGNOFF PASS at commit d64b590.

| target | limit | measured | run, commit |
|---|---|---|---|
| reset crossings | no register or SRAM pin sees another domain's reset between its edges | 0 changes between edges in 4 scenarios, 8 resets placed; release 1.4's RTL shows 154 | `make crossing_check test_crossing_check`, c436f6c |
| core reset's clear, timed through the clear pins | slack at least 0 to the link registers and the COEF ports | +1.774 ns at ss, +1.469 ns at ff; no path to the COEF ports | `make compact_reset_timing`, c436f6c |
| locked bench, both lane counts, and the metal ECO's bench | passes | 24 of 24 and 24 of 24, both simulators; 24 of 24 at each lane count | `make crossing_test crossing_bench`, 8d672e7 |
| die area and aspect | at most 4,100,000 um2, 2.0 to 2.5:1 | 3,038.76 x 1,349.12 um, 4,099,652 um2, 2.252:1 | release 1.5 sign-off, d64b590 |
| placed timing at ss, tree's derate allowed for | functional WNS at least 0 | +0.424 ns | `make compact_place_gate`, c436f6c |
| timing after the tree, propagated clocks | functional WNS at least 0 | +0.043 ns | `make compact_tree_gate`, c436f6c |
| setup at ss_100C_1v60, both modes | slack at least 0 | +0.120 ns | release 1.5 sign-off, d64b590 |
| hold at every corner, both modes | slack at least 0 | +0.059 ns (ff_n40C_1v95) | release 1.5 sign-off, d64b590 |
| port budgets at ss | slack at least 0 | met; worst output +1.021 ns | release 1.5 sign-off, d64b590 |
| frame cycles and latency at 11.837 ns | at most 2,048 and 24 cycles | 2,048 and 20 | bench `workload`, release 1.5 sign-off, d64b590 |
| workload power at tt | at most 109.0 mW | 105.5 mW, 56.5 mW of it in the SRAMs | release 1.5 sign-off, d64b590 |
| ports and pin order | those of the speed grade | no change | release 1.5 sign-off `frozen`, d64b590 |
| static IR drop per rail | at most 3% | 0.037%, fed at the met5 pins | release 1.5 sign-off, d64b590 |
| SRAM address pin slew | 0.04 ns at every corner | 0.0374 ns at ss, 0.0249 ns at tt, 0.0194 ns at ff | release 1.5 sign-off, d64b590 |
| clock slew at register pins, tt | at most 150 ps | 113.0 ps | release 1.5 sign-off, d64b590 |
| `clk_core` insertion delay and skew | none set | mean 6.613 ns, skew 0.536 ns at ss; mean 2.376 ns, skew 0.213 ns at ff | `make compact_clock_report`, c436f6c |
| spare cells | about 2% of the cell area, the mix, ties, an island within 250 um | 100 islands of 12 cells, 1.77%; one scan-enable inverter 279.8 um from an island (listed in `signoff/pending`) | `make compact_spare_check`, c436f6c |
| banned cells | none in any netlist of the flow | 0, synthesis to the ECO | `make compact_banned_cells`, c436f6c |
| hold buffers | under 8% of cell area | 2.57% | `make compact_hold_share`, c436f6c |
| scan | full scan in eight chains | 8 chains, flushed | `make compact_scan_flush`, c436f6c |
| DRC, LVS, antenna | clean | clean | release 1.5 sign-off, d64b590 |
| mutants caught, coverage | 85% / 70%, 90% | 100% / 95%, 100% / 100% | release 1.5 sign-off, d64b590 |
| timing models against flat timing | within 20 ps | 9.4 ps at worst (ss) | `make compact_model_check`, c436f6c |

The layout is drawn in `runs/images/release15_routed.png` (`make compact`).

Open in release 1.5, and written down in *Reset crossings and release 1.5* and the design review (*Reset crossing review*): the spare distance misses on one scan-enable inverter (279.8 um against 250 um, `signoff/pending`); the core reset's clear reaches the prediction macros' pins and the clock gate enables after the next edge (2.03 ns and 1.50 ns at ss, C8), which `make compact_reset_timing` reports without holding, since neither changes a stored word; some COEF accesses are answered one `clk_cfg` cycle later than in release 1.4 (*AXI4-Lite slave* in the interface); the control mutant `u_pmem3.port1_enable` stuck at 1 survives; the crossing check runs on RTL alone; the metal ECO's mutation probes and address check ran on release 1.4's RTL only; and `make signoff` has not been run on release 1.5.

## Status

Both grades, the compact derivative, its metal ECO and release 1.5 are signed off, each configuration with a whole run of the sign-off command that gave SIGNOFF PASS, the first six in the release run of 1.4:

| configuration | layout | verdict | commit at which the layout was built |
|---|---|---|---|
| `signoff/lpe.toml` | frozen design at 76.8 MHz, flow to GDS | PASS (30 checks) | 6818cdb |
| `signoff/lpe_eco.toml` | its kit-update ECO | PASS (31) | 61ec4a6 |
| `signoff/lpe_power.toml` | the power ECO of that, release 1.1 | PASS (31) | 7633392 |
| `signoff/lpe_fast.toml` | the 84.48 MHz speed grade, release 1.2 | PASS (31) | 39d902e |
| `signoff/lpe_compact.toml` | the compact derivative, release 1.3 | PASS (31) | ced2a06 |
| `signoff/lpe_metal.toml` | the metal ECO of the compact derivative, release 1.4 | PASS (31) | 4fc9ec0 |
| `signoff/lpe_compact.toml` | release 1.5, the compact's flow on release 1.4's function with the reset crossings mended | PASS (30) | c436f6c (signed off at d64b590) |

`signoff lock` passes against the lock, which holds the bench extended to three lanes.
The pending list holds one row of the project's own checks, `compact_spare_distance`: on release 1.5's layout one scan-enable inverter that repair placed in the west row channel lies 279.8 um from the nearest spare island, against the 250 um stated, so `make compact_spare_check` fails and runs outside CI until the spare stage covers that channel.
`make signoff` has not been run on this commit, and would fail on that check. Release 1.5's figures come from its own whole sign-off run and the checks named in its table.

Release 1.4 is commit 860c5b7. `make signoff` from a clean clone of it with an empty build folder, an empty `HOME` and the lock beside it passed all 69 steps in 115 minutes: both grades, the compact derivative and the metal ECO built with their ECOs, the views of the power ECO, speed grade, compact and metal ECO layouts with their model checks and probes, SIGNOFF PASS for all six configurations with the lock and record checks judged in each, and the project's own checks on every layout (*Release 1.4*).
The six sign-off runs were started one after another by measured memory, and held 35.9 GB together at most, on a 47 GB machine.
The record check of each configuration found its figures within tolerance of `runs/signoff.csv`, so releases 1.0 to 1.3 rebuild from this commit with their recorded figures.
Release 1.3 is commit 5e21b83 (*Release 1.3*), release 1.2 is commit 06a2655 (*Release 1.2*), release 1.1 is commit fdf0b00 (*Release 1.1*) and release 1.0 is commit 85c7c0f (*Release 1.0*).

The change list in short: `PREDICT` sits at 0x404, a word that none of the locked bench's runs touches in either simulator, and decodes from three existing nets with three spare gates in islands 81 and 33. Island 33 also holds the register (its spare flop, on the configuration reset's `clk_core` net), the write enable, the read-back of bit 0 and the OKAY response. Island 84 holds the frame's copy (its spare flop, on the core reset's net), loaded at an accepted `frame_start` column, and the term at `col_use_memory`'s D pin, which its `buf_4` drives 294 um away. Three pins change nets, 32 spare pins leave their ties, and 35 nets are rerouted with 8 neighbours (*Metal ECO*).

Closed in release 1.4: the metal ECO meets the compact's locked limits and its `[frozen]` table (no cell added, removed, resized or moved, met5 and via4 unchanged, setup +0.133 ns and hold +0.082 ns as the compact's); the address is chosen from a logged run of all locked runs; the locked bench passes unchanged on the patched RTL and model, and the ECO's own bench, written from the specification, passes on the RTL and on the ECO netlist; every mutant that sign-off drew in the new logic (two, in three further draws) and 12 of 13 probes are caught; the review of the ECO (E1 to E8) is answered, with broken `frame_start` columns and a `LINE_ROW` rule for nominal frames; the release's sign-off runs are scheduled from measured peaks, after release 1.3's run was killed for memory on another machine; the congestion map's key is written in its caption in the README and in the compact's record, since the picture draws none; and the ECO's nets give the first measure of the 250 um spare distance (294 um at most, one `buf_4`, 4.1 ns to spare).

Left open in release 1.4, and written down in the records (E7 and E8 have since been closed, above): the frame copy's reset value cannot be observed, so its probe stays a listed miss; in nominal prediction software must write `LINE_ROW` between frames, since a frame copy of it would need 88 flops; Verilator on the kit's zero-delay cell models fails the locked bench on release 1.3's signed-off netlist as well as the ECO bench on the ECO netlist, so netlist benches run in the simulator; sign-off's default draw of mutants put none in the new logic; all spare flops of the compact are on `clk_core`, so a fix in its `clk_cfg` slave needs a spare's clock moved in metal (the three-lane derivative puts some on `clk_cfg`); the compact's tree keeps its 0.444 ns of skew at ss against the speed grade's 0.318 ns, with the builder's trunk, since the ECO freezes it; legalization moved cells of the compact's column channels up to 140 um, so the spare distance is held at 250 um (216.8 um at worst) where the stage plans 130 um; the speed grade's clock slew stays 146.7 ps at tt; the speed grade's synthesis never read `lpe_common.sdc`; the kit-update ECO's own layout keeps its +0.021 ns at ff; the models have not been compared at a chip top; figures through the SRAMs rest on their typical-only views; whether a real macro keeps its sampled access while its clock is stopped is the plan's assumption; the static IR drop is fed at every met5 pin rather than at the chip's bumps; and the clock trees are the tree builder's (*Clock tree*).

## Three-lane derivative, part 1

The three-lane derivative is the speed grade's RTL with the metal ECO's patch at `LANES = 3`, at 76.8 MHz in a smaller outline with seven macros (*Three-lane derivative* in `doc/spec.rst`). Make writes its RTL copy (`make lane3_rtl`), and its configuration is `signoff/lpe_3lane.toml`. Nothing is released in this part.

| target | limit | measured | run, commit |
|---|---|---|---|
| locked bench at three lanes | passes | 24 of 24 runs in both simulators | `make lane3_test`, d73df90 |
| ECO bench at three lanes | passes | 26 of 26 runs in both simulators | `make lane3_metal_bench`, 089d91c |
| bench at four lanes against 7d03e32 | only E8 differs | 6 runs the same, 6 the same but for 31 listed `COUNT` reads, in both simulators | `make bench_compare bench_compare_simulator`, 43eab4d |
| random seeds of the locked bench | pass | 1 to 10,000 in both simulators at both lane counts | `scripts/seed_sweep.py`, 938f5b4 |
| random seeds of the ECO bench | pass | 1 to 1,000 with and without broken columns at both lane counts | `scripts/seed_sweep.py`, 089d91c |
| frame cycles at full input rate | at most 3,072 | 3,072 | `signoff run signoff/lpe_3lane.toml --only bench,coverage,mutants`, 1853042 |
| latency | at most 24 cycles | 22 | the same run |
| lines and branches covered | 90% | 100% / 100% | the same run |
| mutants caught | 85% / 70% | 86.7% / 95% | the same run |
| synthesis | `cells` 80,000 | 39,447 cells, 5,120 registers, 329,654 um2 (speed grade at four lanes 41,880) | `make lane3_route_global`, 62f7f61 |
| trial placement at ss | tree derate allowed for | +0.907 ns with the 0.48 ns allowance | the same |
| trial global route with repair | no overflow kept | setup +0.211 ns, hold +0.114 ns, 118 gcell edges over the adjusted capacity with free tracks, 70.94% utilization | the same |
| die area to hold the derivative to | locked goal, at most 3,640,000 um2 | trial outline 2,953.66 x 1,207.68 um, 3,567,076 um2, 2.446:1 | *Three-lane derivative* in `doc/spec.rst` |

Closed in this part: the bench and model take the lane count from the elaboration and run at three lanes on the derivative's copy (`make test` and `make metal_test` run both counts, `make metal_bench` the ECO bench at both); E8 is closed, since the interface now states the counters' cycles and the model follows them; E7 is closed, since the ECO bench's model follows every history of a `PREDICT` write that meets a frame start and faults a frame that changes side (probes 15 of 16, against 12 of 13 recorded for release 1.4, which is not recorded again); at four lanes only the listed E8 reads differ from 7d03e32, and coverage and mutants did not fall (100%, 100%, 96.7%, 100%); the trial gives the outline with its derivation; the README's status table now names the commit at which the metal ECO's layout was built and sign-off ran in one way (4fc9ec0, with its flow inputs unchanged since ec743c8), and the congestion map's caption says that it holds the key.

Open in this part, and written down in *Three-lane bench and model*, *Three-lane trial layout* and the design review: review finding L1, the 12-cycle lookback of `COUNT` and `FRAMES` reads, which lets a counter one cycle early or late pass; L2, the change list's choice of spare flops without their clock; four surviving mutants and one in control logic at three lanes; the four-lane bench's core reset pulses, shorter than the two `clk_cfg` cycles of test mode; the comparison with 7d03e32 runs outside CI; detailed routing, gate simulation, power and the goals at three lanes wait for part 2. Since this part the lock holds the extended bench and the derivative's die area goal (at most 3,640,000 um2), and the derivative's RTL copy carries release 1.5's mend of the reset crossings.

The RTL was frozen at commit 862075f. The one RTL change since, the SRAM address driver pair of d4b633f, came from the electrical check's slew miss at ss (*SRAM address drivers*, third attempt). The power ECO's RTL change stands apart in `eco/power/rtl.patch`, and the speed grade's `fast/rtl.patch` on top of it is empty; release 1.3 used the speed grade's RTL, the metal ECO's change, with the reference model's, stands in `eco/metal/rtl.patch` on top of it, and release 1.5's mend of the reset crossings, with the model's, in `crossing/rtl.patch` and `crossing/model.patch` on top of that.

## Use

    make test               # every bench run in the simulator and in Verilator
    make place_detail       # synthesis through detailed placement, a database per stage
    make gds                # clock tree, routing, repair rounds, finishing and the GDS
    make views              # hand-off views of the power ECO layout in build/views (VIEW_DB=... for another)
    make model_check        # each timing model against flat timing of the block, port by port
    make eco                # kit-update ECO on the signed-off layout, in build/eco
    make power_test         # the bench on the patched RTL of the power ECO, in both simulators
    make power_eco          # power ECO on the kit-update layout, in build/power_eco
    make fast_test          # the bench on the speed grade's RTL at 11.837 ns, in both simulators
    make fast_place_detail  # the speed grade through detailed placement, in build/fast (fast_STAGE for any stage)
    make fast               # the speed grade to GDS, with its ECO
    make fast_views fast_model_check   # its hand-off views in build/fast/views and their model check
    make compact_place_detail          # the compact derivative through detailed placement, in build/compact
    make crossing_test crossing_bench   # the locked bench and the metal ECO's bench on release 1.5's RTL, both lane counts
    make crossing_check test_crossing_check   # resets placed between edges, on release 1.5's RTL and on 1.4's, which must fail
    make compact            # release 1.5 to GDS through its gates and its ECO, in build/compact
    make compact_reset_timing test_compact_reset_timing   # the core reset's assertion timed through the clear pins
    make compact_views compact_model_check compact_spare_check   # its views, model check and spare cells
    make lane3_rtl lane3_test          # the three-lane derivative's RTL copy and the locked bench on it at three lanes
    make lane3_metal_bench  # the ECO bench on the derivative's copy at three lanes, in both simulators
    make bench_compare bench_compare_simulator bench_compare_cases   # the four-lane bench against 7d03e32's, run by run
    make lane3_route_global # its trial layout through the tree to a global route with repair, in build/lane3/synth
    make lane3_check_floorplan lane3_spare_check lane3_place_gate lane3_channel_demand lane3_units   # its outline, spares, gate, channel crossings and units
    make check_floorplan    # utilization and floorplan targets on the placed design
    make equiv              # placed netlist against the RTL
    make scan_flush reset_check reset_check_netlist hold_share clock_report banned_cells
    signoff run signoff/lpe.toml    # the whole sign-off, after make gds (lpe_fast.toml after make fast, lpe_compact.toml after make compact)
    make signoff            # release: both grades, their ECOs, release 1.5, views, model checks, five sign-offs and the checks

`make signoff` rebuilds the frozen flow to GDS, the kit-update ECO, the power ECO, the speed grade and release 1.5 with their ECOs, writes the views of the power ECO, speed grade and release 1.5 layouts, compares each layout's timing models with flat timing and runs the model check on its bad model, runs `signoff run` on `signoff/lpe.toml`, `signoff/lpe_eco.toml`, `signoff/lpe_power.toml`, `signoff/lpe_fast.toml` and `signoff/lpe_compact.toml`, and then the scan flushes, reset checks, floorplan checks, the spare check, hold shares, banned cells, the gating probe and clock reports of every layout, and release 1.5's reset timing, crossing check and benches with their probes.
Every step runs whatever the others gave, and `build/release` holds a log of each, its peak memory and a summary line per step.
The target fails when any step fails, and also when a sign-off run ends SIGNOFF OPEN, because only SIGNOFF PASS signs the block off.
The summary shows such a run as OPEN, never as PASS.
Most of the time goes to the five sign-off runs, about 20 to 24 minutes each at eight cores, whose DRC deck runs alone on one core for their second half.
They are started one after another: a run starts once every run going has only its DRC deck left, and only if the memory that they hold and the next run's measured peak (21.8 GB for the full outline, 18.7 GB for the compact one, with a tenth added) fit in 85% of the machine's memory, so no two runs are in their heavy phase together.

`make test` is the test command that CI runs. It runs every bench run at four lanes on the released RTL and then, through `make lane3_test`, at three lanes on the derivative's copy, in both simulators. `.ci/run` runs it, then the sign-off checks of function (lock, design, bench, coverage, and mutants), the power ECO's patched RTL in both simulators with its gating probe and function sign-off, the speed grade's RTL at 11.837 ns in both simulators with its function sign-off, the flow of both grades, release 1.5 and the three-lane trial through placement with their checks, release 1.5's benches at both lane counts, its crossing check and its probe on release 1.4's RTL and its function sign-off, the three-lane derivative's sign-off of lock, design and bench, release 1.5 to its finished layout with the reset timing and its probe, the layout checks and the layout sign-off groups, equivalence of the placed netlist, and last the early sign-off on the placed layouts of the 76.8 MHz grade, the speed grade and release 1.5, which fails CI when it fails. A clean clone of a56f859 with an empty `HOME` passed `.ci/run` in 72 minutes on this machine, beside a whole sign-off run. Where the lock is not beside the clone, the sign-off command reports its lock item as not applicable.

## Tools

The project needs `signoff`, the sign-off command installed on the machine; only its `SIGNOFF PASS` counts as signed off.
The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and which tool runs each step.
The open tools (OpenROAD for pictures, KLayout for the GDS, Verilator, Yosys) come with the machine.

## Documents

- `doc/spec.rst`, the specification with its floorplan and clocking;
- `doc/interface.rst`, ports, registers and where requests meet;
- `doc/design_review.rst`, the review findings and what covers each;
- `doc/integration.rst`, notes for the chip top;
- `doc/kit_update.rst`, the banned cells of the kit update and the ECO that replaces them;
- `eco/power/rtl.patch`, the RTL change of the power ECO, described in the specification under *SRAM port clocks*;
- `fast/rtl.patch`, the speed grade's change to release 1.1's RTL, which is empty;
- `crossing/rtl.patch`, release 1.5's change to release 1.4's RTL, described in the specification under *Clocks, resets and modes*;
- `compact/settings.tcl` and `compact/eco_settings.tcl`, what the compact derivative sets beyond the flow's settings, described in the specification under *Compact derivative*;
- `lane3/settings.tcl`, what the three-lane trial sets beyond the flow's settings, described in the specification under *Three-lane derivative*;
- `flow/README.rst`, the stages of the flow.
