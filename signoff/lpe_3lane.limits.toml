# Yaroslavl-LPE, level lpe (top module lpe_top), three-lane derivative: limits from the specification
# LANES = 3 with seven SRAM macros (three calibration copies) at 76.8 MHz. A column takes three
# cycles, so the imager's readout and the profile rate slow to 25 kHz.
kind = "block"
kit = "sky130hd"
cells = 80000                    # twice the 40,000 cells estimated at three lanes with the power and metal ECOs' logic; sign-off fails above 1.5 times this

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                  # static drop per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"               # signals on met1 to met4
top_supply_layer = "met5"        # block grid on met4 and met5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.02                # 76.8 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 26.04                # 38.4 MHz, clk_core divided by two outside the block
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 5.9]            # column stream from the abutting front end
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "prof_*"
modes = ["func"]
output_ns = [0.0, 5.2]           # profile stream to the abutting formatter
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.0]           # AXI4-Lite, against clk_cfg
output_ns = [0.0, 13.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# THROUGHPUT AND LATENCY, from the sustained workload of the testbench at three lanes
[[goal]]
figure = "bench_frame_cycles"    # FIGURE frame_cycles: cycles per 1,024-column frame at full input rate
max = 3072

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles: worst column in to last profile beat out
max = 24

# POWER: the block's budget of the 76.8 MHz grade after its power ECO, on the workload at tt
[[goal]]
figure = "power_mw"
max = 109.0

# OUTLINE: the trial's die of 2,953.66 x 1,207.68 um (3.567 mm2, 2.446:1), with one band step of
# eight rows (64,272 um2) above it for detailed routing, its repair and the derivative's fixes
[[goal]]
figure = "die_area_um2"
max = 3640000
