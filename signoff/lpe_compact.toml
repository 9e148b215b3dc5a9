include = "signoff/lpe_compact.limits.toml"
design = "$crossing/design.json"
patience = 3

# The build folders of the compact derivative, of release 1.5's RTL and of the speed grade, which
# -D compact=FOLDER, -D crossing=FOLDER and -D fast=FOLDER point at others.
[vars]
compact = "build/compact"
crossing = "build/crossing"
fast = "build/fast"

# Release 1.5: the compact derivative of the speed grade, built by the whole flow on the updated kit
# and finished by its ECO (make compact). Its RTL is release 1.5's, which make crossing_rtl writes.
[files]
synth = "$compact/results/synth.v"
def = "$compact/results/compact.def"
gds = "$compact/results/compact.gds"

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

# FROZEN
# The compact derivative keeps the speed grade's ports, and on each edge the same pins in the same
# order, so that the front end and the formatter still abut on the south edge. Its outline and pin
# shapes are new.
[frozen]
start = "$fast/results/fast.def"
keep = ["ports", "pin_order"]

# The metal ECO's bench, written from the specification of PREDICT: resets, responses, the frame
# rule and a scene that tracking loses. Release 1.5 carries the same function in its RTL.
[[extra_bench]]
top = "lpe_metal_tb"
files = ["$crossing/model/lpe_model.sv", "eco/metal/lpe_metal_tb.sv"]
plusargs = ["+test=registers", "+test=resets", "+test=switch", "+test=frames", "+test=jump", "+test=stray", "+test=line_row", "+test=meet", "+test=random +seed=1:2:3:9", "+test=random +seed=29:47", "+test=random +seed=52:68", "+test=random +seed=33:44 +broken_percent=1"]

[[mode]]
name = "func"
sdc = ["constraints/compact/lpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_shift.sdc"]

# The flow's run-time copy of the SRAM's LEF gives each input a gate area, so
# that the antenna check sees the macro's inputs; the layout was made with it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$compact/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
