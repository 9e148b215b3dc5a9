# Yaroslavl-LPE

Yaroslavl-LPE is the multi-line laser profile engine of a triangulation sensor ASIC.
It takes the peak candidates of a 1,024-column imager, labels each with one of eight laser lines, refines its row to 1/256 of a pixel, and converts it into range and lateral position, one profile of eight points a column.
The block is one flat hardened level, `lpe` (top module `lpe_top`), on sky130A with the hd cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 76.8 MHz.

![Placed block](doc/images/lpe_placed.png)

The picture shows the placed block: prediction memories in the west, calibration tables in the east, and the logic band along the south edge, where both streams are pinned.

## Targets

Figures come from the runs named, at the commit given; `runs/` holds the records.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core at ss_100C_1v60, placed, ideal clocks | WNS at least -0.65 ns | +0.732 ns | placement, 2401316 |
| frame cycles at full input rate | at most 2,048 | 2,048 | bench `workload`, 6b5c246 |
| latency, first beat in to last beat out | at most 24 cycles | 20 | bench `workload`, 6b5c246 |
| standard cells | about 38,000 | 40,261 (synthesis) | first synthesis, 0f837a1 |
| utilization of the standard-cell region | 45% at the floorplan | 44.73% floorplan, 51.31% placed | placement, 2401316 |
| outline aspect | about 2:1 (at most 2.3:1) | 2,992.8 x 1,243.0 um, 2.41:1 | placement, 2401316 |
| mutants caught | 85% / 70% | pass, 7 survivors listed | sign-off mutants, 6b5c246 |
| coverage, lines and branches | 90% | pass | sign-off coverage, 6b5c246 |
| static IR drop, hold-buffer share, banned cells after the ECO | 3%, 8%, none | not yet measured | |

## Status

Open. The RTL, the testbench with its reference model, the constraints and the flow through detailed placement are in place, and placed timing meets the milestone target.
The block has not yet been routed or signed off, so it is not signed off. Open items stand in `signoff/pending`.

## Use

    make test               # every bench run in the simulator and in Verilator
    make place_detail       # synthesis through detailed placement, a database per stage
    make check_floorplan    # utilization and floorplan targets on the placed design
    make equiv              # placed netlist against the RTL
    make scan_flush reset_check banned_cells

`make test` is the test command that CI runs. `.ci/run` runs it, then the sign-off checks of function, the flow through placement, the project checks, equivalence and an early sign-off of the placed layout.

## Tools

The project needs `signoff`, the sign-off command installed on the machine; only its `SIGNOFF PASS` counts as signed off.
The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and which tool runs each step.
The open tools (OpenROAD for pictures, KLayout for the GDS merge, Verilator, Yosys) come with the machine.

## Documents

- `doc/spec.rst`, the specification with its floorplan and clocking;
- `doc/interface.rst`, ports, registers and where requests meet;
- `doc/design_review.rst`, the review findings and what covers each;
- `doc/kit_update.rst`, the banned cells of the kit update;
- `flow/README.rst`, the stages of the flow.
