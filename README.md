# Yaroslavl-LPE

Yaroslavl-LPE is the multi-line laser profile engine of a triangulation sensor ASIC.
It takes the peak candidates of a 1,024-column imager, labels each with one of eight laser lines, refines its row to 1/256 of a pixel, and converts it into range and lateral position, one profile of eight points a column.
The block is one flat hardened level, `lpe` (top module `lpe_top`), on sky130A with the hd cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 76.8 MHz.

![Placed block](doc/images/lpe_placed.png)

The picture shows the placed block (`make readme_picture`): prediction memories in the west, calibration tables in the east, and the logic band along the south edge, where both streams are pinned.
The routed layout is drawn in `runs/images/routed.png`.

## Targets

Figures come from the runs named, at the commit given; `runs/` holds the records.
"Sign-off" is the whole run of the sign-off command on the finished layout of commit d67278d (the flow of that commit, RTL frozen at 862075f).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at ss_100C_1v60, both modes | slack at least 0 | +0.351 ns | sign-off, d67278d |
| hold at every corner, both modes | slack at least 0 | +0.107 ns (ff_n40C_1v95) | sign-off, d67278d |
| placed timing at ss, ideal clocks | WNS at least -0.65 ns | +0.390 ns | `make place_detail`, d67278d |
| frame cycles at full input rate | at most 2,048 | 2,048 | bench `workload`, sign-off, d67278d |
| latency, first beat in to last beat out | at most 24 cycles | 20 | bench `workload`, sign-off, d67278d |
| standard cells | about 38,000 | 39,956 at synthesis, 55,605 placed (fill left out) | *RTL freeze*, 862075f; sign-off, d67278d |
| utilization of the standard-cell region | 45% at the floorplan | 44.66% | *RTL freeze*, 862075f |
| outline aspect | about 2:1, at most 2.3:1 | 2,992.76 x 1,243.04 um, 2.41:1 | *RTL freeze*, 862075f (open) |
| static IR drop per rail | at most 3% | 0.05%, fed at the met5 pins | sign-off, d67278d |
| hold buffers | under 8% of cell area | 2.05% | `make hold_share`, d67278d |
| SRAM address pin slew | 0.04 ns | met at tt and ff; 0.0517 ns at ss | sign-off, d67278d (open) |
| DRC, LVS, antenna | clean | clean | sign-off, d67278d |
| mutants caught | 85% / 70% | 96.7% / 100% | sign-off, d67278d |
| lines and branches covered | 90% | 100% / 100% | sign-off, d67278d |
| banned cells after the kit-update ECO | none | 0 of 59,137 on the d67278d layout, against 4,579 before | `make eco_banned_cells`, *Kit-update ECO on the d67278d layout* (final database open) |

## Status

Not signed off. The block reaches GDS, and the whole sign-off run passes every check but one item: the SRAM address pins exceed the macro's 0.04 ns slew limit at the slow corner by up to 12 ps.
That miss, the outline's aspect and the kit-update ECO stand in `signoff/pending` with their figures.

The RTL is frozen at commit 862075f. From there on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Use

    make test               # every bench run in the simulator and in Verilator
    make place_detail       # synthesis through detailed placement, a database per stage
    make gds                # clock tree, routing, ECO rounds, finishing and the GDS
    make views              # hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC, pin order
    make eco                # kit-update ECO on the signed-off layout, in build/eco
    make check_floorplan    # utilization and floorplan targets on the placed design
    make equiv              # placed netlist against the RTL
    make scan_flush reset_check reset_check_netlist hold_share clock_report banned_cells
    signoff run signoff/lpe.toml    # the whole sign-off, after make gds

`make test` is the test command that CI runs. `.ci/run` runs it, then the sign-off checks of function with coverage and mutants, the flow through placement with its checks, equivalence and an early sign-off of the placed layout.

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
- `flow/README.rst`, the stages of the flow.
