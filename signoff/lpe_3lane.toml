include = "signoff/lpe_3lane.limits.toml"
design = "$lane3/design.json"
patience = 3

# The three-lane derivative's build folder, which -D lane3=FOLDER points at another.
[vars]
lane3 = "build/lane3"

# The three-lane derivative (part 1): the speed grade's RTL with the metal ECO's patch at LANES = 3,
# in a copy that make lane3_rtl writes. Its bench is the locked bench with the lane count given at
# elaboration (design.json's bench defines). Part 1 runs the function groups alone: lock, design
# and bench in CI, and bench, coverage and mutants outside it. The layout files below are those
# that the trial's flow writes; no layout of the derivative is judged in this part.
[files]
synth = "$lane3/synth/results/synth.v"
def = "$lane3/synth/results/final.def"
gds = "$lane3/synth/results/final.gds"

# CORNERS
# Extraction takes the kit update's wire capacitance from the rules that make eco_kit writes.
[[corner]]
name = "ss_100C_1v60"
rcx = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

# The metal ECO's own bench at three lanes, on the derivative's model.
[[extra_bench]]
top = "lpe_metal_tb"
files = ["$lane3/model/lpe_model.sv", "eco/metal/lpe_metal_tb.sv"]
defines = ["LPE_LANES=3"]
plusargs = ["+test=registers", "+test=resets", "+test=switch", "+test=frames", "+test=jump", "+test=stray", "+test=line_row", "+test=meet", "+test=random +seed=1:2:3:9", "+test=random +seed=29:47", "+test=random +seed=52:68", "+test=random +seed=33:44 +broken_percent=1"]

# The derivative runs at 76.8 MHz, so its functional mode takes the 76.8 MHz grade's constraints,
# with the placement allowance that only the flow sets.
[[mode]]
name = "func"
sdc = ["constraints/lane3/lpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_shift.sdc"]

# The flow's run-time copy of the SRAM's LEF gives each input a gate area, so
# that the antenna check sees the macro's inputs; the layout was made with it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$lane3/synth/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# PORT BUDGETS BEYOND THE LOCKED LIMITS
# The limits give no budget to the scan ports in functional mode or to any
# port in shift. The scan chain ends are registered at the pins, so half the
# period each way is left to the chip.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]


# CROSSINGS
# Both reset pins are asynchronous and reach only their two-stage synchronizers
# in functional mode. Test mode bypasses the synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "asynchronous core reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stages", "u_link_reset.stages"]
modes = ["func"]
reason = "asynchronous configuration reset pin, released through its synchronizers in clk_cfg and in clk_core"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core registers to clk_cfg registers"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["col_data[144]", "col_data[145]", "col_data[146]", "col_data[147]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "reserved bits of the column beat, and the byte address bits below a 32-bit word, which the interface ignores"
