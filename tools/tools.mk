SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# SYNTHESIS
# tools/synth.tcl reads its inputs from the environment: TOP, RTL_FILES, SDC, LIB_SLOW, SRAM_LIB,
# TECH_LEF, SC_LEF, SRAM_LEF, DONT_USE, THREADS, RESULTS and REPORTS.
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# A Tcl error in the stage script ends the run with exit code 1.
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# The layout tool's own options, which the stage scripts add to OpenROAD's commands.
LAYOUT_OPTIONS := tools/layout_options.tcl
export LAYOUT_OPTIONS

# The timer's warning for a constraint whose object list matches nothing, and the global router's
# summary of congestion.
UNMATCHED_CONSTRAINT := STA-036[0-9]\].* not found
CONGESTION_SUMMARY := GRT-9012|GRT-0115|Total overflow

# EQUIVALENCE
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out
EQUIV_JOB = $(PYTHON) tools/equiv_job.py
EQUIV = $(EQUIV_TOOL) --config

# TOOLS PRESENT
# The tools come with the machine image; CI stops at once if one is missing.
REQUIRED_TOOLS := signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) poppy $(EQUIV_TOOL) verilator openroad yosys klayout

.PHONY: check_tools
check_tools:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"
