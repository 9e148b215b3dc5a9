include = "signoff/lpe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

