# Yaroslavl-LPE, level lpe (top module lpe_top), compact derivative: limits from the specification
# The 84.48 MHz speed grade's block, function, clocks, port budgets, pin edges and pin order, in a
# smaller outline for a smaller chip.
kind = "block"
kit = "sky130hd"
cells = 76000                    # ceiling: twice the planned 38,000 cells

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

# CLOCKS: the uncertainties are the 76.8 MHz grade's, unscaled
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.837               # 84.48 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 23.674               # 42.24 MHz, clk_core divided by two outside the block
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.4]

# PORTS: the neighbors' times of the 76.8 MHz grade, unscaled, since the front end's, the formatter's
# and the chip's AXI paths do not get faster with this block's clock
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

# THROUGHPUT AND LATENCY, from the sustained workload of the testbench at this grade's period
[[goal]]
figure = "bench_frame_cycles"    # FIGURE frame_cycles: cycles per 1,024-column frame at full input rate
max = 2048

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles: worst column in to last profile beat out
max = 24

# POWER: the block's budget of the 76.8 MHz grade after its power ECO, on the workload at tt
[[goal]]
figure = "power_mw"
max = 109.0

# OUTLINE: a third less than the 6.10 mm2 of releases 1.0 to 1.2, whose logic band holds its cells
# at 15% density. Two rows of four macros with 60 um column channels, as the trial outline of
# 3.72 mm2 routed, and a band of about 380 um come to about 3,000 x 1,365 um (2.2:1).
[[goal]]
figure = "die_area_um2"
max = 4100000
