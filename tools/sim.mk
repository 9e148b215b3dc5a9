# SIMULATION
# Runs every bench run that design.json (or DESIGN_JSON) lists, in Poppy and in Verilator, and
# ends with one line 'N passed, N failed'. The targets in TEST_MORE run after it, with their own
# summary lines, and the test fails if any of them does. They run with the defaults of TEST_MORE,
# DESIGN_JSON and SIM_BUILD, since a sub-make inherits the caller's command-line values.

DESIGN_JSON ?= design.json
SIM_BUILD ?= build/sim
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
BENCH_FILES = $(shell $(PYTHON) -c "import json; d=json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print('\n'.join(r.replace(' ', ',') for r in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
BENCH_DEFINES = $(shell $(PYTHON) -c "import json; print(' '.join('-D' + x for x in json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', [])))")
BENCH_TOP = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")

# A run passes when the simulator exits 0 and the log holds BENCH PASS and no BENCH FAIL.
define run_status
if [ $(1) -eq 0 ] && grep -q '^BENCH PASS$$' $(SIM_BUILD)/results/$(2).log && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/results/$(2).log; \
	  then echo PASS; else echo FAIL; fi > $(SIM_BUILD)/results/$(2).status; \
	  printf '%-36s %s\n' $(2) $$(cat $(SIM_BUILD)/results/$(2).status)
endef

.PHONY: test test_poppy test_verilator test_simulator

test:
	@rm -rf $(SIM_BUILD)/results && mkdir -p $(SIM_BUILD)/results
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test_poppy test_verilator
	@total=$$(ls $(SIM_BUILD)/results/*.status | wc -l); \
	pass=$$(grep -l '^PASS$$' $(SIM_BUILD)/results/*.status | wc -l); \
	echo "$$pass passed, $$((total - pass)) failed"; \
	status=0; test $$total -gt 0 && test $$pass -eq $$total || status=1; \
	for more in $(TEST_MORE); do $(MAKE) --no-print-directory $$more TEST_MORE= DESIGN_JSON=design.json SIM_BUILD=build/sim || status=1; done; \
	exit $$status

test_poppy:
	@mkdir -p $(SIM_BUILD)/results
	@for run in $(BENCH_RUNS); do \
	  name=poppy_$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  poppy sim $(SIM_DEFINES) $(BENCH_DEFINES) --timescale 1ns/1ps $(SIM_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) \
	    $$args +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/results/$$name.log 2>&1; \
	  $(call run_status,$$?,$$name); \
	done

test_verilator:
	@mkdir -p $(SIM_BUILD)/results $(SIM_BUILD)/verilator
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(SIM_DEFINES) $(BENCH_DEFINES) \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_BUILD)/verilator -o bench $(SIM_MODELS) $(BENCH_FILES) \
	  > $(SIM_BUILD)/verilator.log 2>&1 || { tail -n 30 $(SIM_BUILD)/verilator.log; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  name=verilator_$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  $(SIM_BUILD)/verilator/bench $$args +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/results/$$name.log 2>&1; \
	  $(call run_status,$$?,$$name); \
	done

# The runs in the simulator alone, under a name that the project's other make files can use.
test_simulator: test_poppy
