include = "signoff/lpe.limits.toml"
design = "$power/design.json"
patience = 3

# The power ECO's build folder, which -D power=FOLDER points at another.
[vars]
power = "build/power_eco"

# The power ECO on the kit-update ECO's layout. The bench, equivalence and mutants run on the
# patched RTL, and the layout is compared with the synthesized netlist of that RTL.
[files]
synth = "$power/results/synth.v"
def = "$power/results/power.def"
gds = "$power/results/power.gds"

# CORNERS
# Extraction takes the kit update's wire capacitance from the rules that make eco writes.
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
# The power ECO keeps the kit-update layout's outside and its clock trees. The clock tree differs
# only at the macros: sixteen port gates added beside the macro clock pins, the macros moved from
# their leaf nets onto the gates, and the closing registers that the calibration macros' gates need.
[frozen]
start = "build/eco/results/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = [
    # The sixteen port gates, each between a macro clock pin and the leaf net that fed it.
    "u_pmem0.u_port0_clock.u_gate", "u_pmem0.u_port1_clock.u_gate",
    "u_pmem1.u_port0_clock.u_gate", "u_pmem1.u_port1_clock.u_gate",
    "u_pmem2.u_port0_clock.u_gate", "u_pmem2.u_port1_clock.u_gate",
    "u_pmem3.u_port0_clock.u_gate", "u_pmem3.u_port1_clock.u_gate",
    "u_cmem0.u_port0_clock.u_gate", "u_cmem0.u_port1_clock.u_gate",
    "u_cmem1.u_port0_clock.u_gate", "u_cmem1.u_port1_clock.u_gate",
    "u_cmem2.u_port0_clock.u_gate", "u_cmem2.u_port1_clock.u_gate",
    "g_cmem3.u_cmem3.u_port0_clock.u_gate", "g_cmem3.u_cmem3.u_port1_clock.u_gate",
    # The macros, whose clock pins now hang on their gates.
    "u_pmem0.u_macro", "u_pmem1.u_macro", "u_pmem2.u_macro", "u_pmem3.u_macro",
    "u_cmem0.u_macro", "u_cmem1.u_macro", "u_cmem2.u_macro", "g_cmem3.u_cmem3.u_macro",
    # The closing registers of the calibration macros, on the leaf net beside their gates.
    "u_cmem0.g_close.port0_closing$_DFF_PP0_", "u_cmem0.g_close.port1_closing$_DFF_PP0_",
    "u_cmem1.g_close.port0_closing$_DFF_PP0_", "u_cmem1.g_close.port1_closing$_DFF_PP0_",
    "u_cmem2.g_close.port0_closing$_DFF_PP0_", "u_cmem2.g_close.port1_closing$_DFF_PP0_",
    "g_cmem3.u_cmem3.g_close.port0_closing$_DFF_PP0_", "g_cmem3.u_cmem3.g_close.port1_closing$_DFF_PP0_",
]
reason = "each SRAM port clock now passes through its own gate beside the macro, open in the cycles in which that port reads or writes, in the cycle after an access on the calibration macros, and through a core reset"

# GOALS
[[goal]]
figure = "power_mw"
max = 109.0

[[mode]]
name = "func"
sdc = ["constraints/lpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_shift.sdc"]

# The flow's run-time copy of the SRAM's LEF gives each input a gate area, so
# that the antenna check sees the macro's inputs; the layout was made with it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# PORT BUDGETS BEYOND THE LOCKED LIMITS
# The limits give no budget to the scan ports in functional mode or to any
# port in shift. The scan chain ends are registered at the pins, so half the
# period each way is left to the chip. These entries bind although the locked
# "*" entry matches the same ports, as a probe on signoff/lpe.toml showed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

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
