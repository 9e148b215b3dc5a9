# MUTATION PROBES OF THE ECO BENCH
# Each probe tests/cases/metal_mutant_NAME.patch is a small fault in the PREDICT logic, applied to
# a copy of the patched RTL. The ECO bench runs on it in Verilator only and must fail.
METAL_MUTANTS := $(sort $(patsubst tests/cases/metal_mutant_%.patch,%,$(wildcard tests/cases/metal_mutant_*.patch)))
METAL_MUTANT_DIR := $(METAL)/mutants

.PHONY: test_metal_mutants

# The status file holds the first run that failed, or 'passes'. Runs stop at the first failure.
$(METAL_MUTANT_DIR)/%/status: tests/cases/metal_mutant_%.patch $(METAL_DESIGN) $(METAL_BENCH) $(METAL_BENCH_RUNS) FORCE
	@rm -rf $(METAL_MUTANT_DIR)/$* && mkdir -p $(METAL_MUTANT_DIR)/$*
	cp -r $(METAL_RTL) $(METAL_MUTANT_DIR)/$*/rtl
	patch -s -d $(METAL_MUTANT_DIR)/$* -p1 < $<
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(SIM_DEFINES) \
	  --top-module lpe_metal_tb -Mdir $(METAL_MUTANT_DIR)/$*/verilator -o bench $(SIM_MODELS) \
	  $(patsubst $(METAL_RTL)/%,$(METAL_MUTANT_DIR)/$*/rtl/%,$(METAL_RTL_FILES)) $(METAL_MODEL) $(METAL_BENCH) \
	  > $(METAL_MUTANT_DIR)/$*/verilator.log 2>&1 || { tail -n 30 $(METAL_MUTANT_DIR)/$*/verilator.log; exit 1; }
	@period=$$($(PYTHON) -c "import json; print(json.load(open('$(METAL_DESIGN)'))['clocks'][0]['period_ns'])"); \
	verdict=passes; \
	while read -r run; do \
	  case "$$run" in ''|'#'*) continue ;; esac; \
	  name=$$(echo $$run | tr -d '+' | tr ' =' '__'); \
	  log=$(METAL_MUTANT_DIR)/$*/$$name.log; \
	  $(METAL_MUTANT_DIR)/$*/verilator/bench $$run +period_ns=$$period < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log; then \
	    verdict="fails at $$name"; break; \
	  fi; \
	done < $(METAL_BENCH_RUNS); \
	echo "$$verdict" > $@

# A probe that the bench cannot catch stands in eco/metal/mutant_misses.txt with its reason. It is
# printed as a miss and does not fail the target, but a listed probe that the bench catches does,
# so that the list stays true.
METAL_MUTANT_MISSES := eco/metal/mutant_misses.txt

test_metal_mutants: $(foreach name,$(METAL_MUTANTS),$(METAL_MUTANT_DIR)/$(name)/status)
	@failed=0; \
	for name in $(METAL_MUTANTS); do \
	  reason=$$(awk -v name=$$name '$$1 == name {$$1 = ""; sub(/^ +/, ""); print}' $(METAL_MUTANT_MISSES)); \
	  if grep -q '^fails' $(METAL_MUTANT_DIR)/$$name/status; then \
	    if [ -n "$$reason" ]; then echo "FAIL  metal_mutant_$$name: caught, but listed as a miss"; failed=1; \
	    else echo "PASS  metal_mutant_$$name: the bench $$(cat $(METAL_MUTANT_DIR)/$$name/status)"; fi; \
	  elif [ -n "$$reason" ]; then \
	    echo "MISS  metal_mutant_$$name: the bench passes; listed: $$reason"; \
	  else \
	    echo "FAIL  metal_mutant_$$name: the bench passes"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ECO BENCH AT THREE LANES
# The ECO's bench on the three-lane derivative's copy and model, in both simulators, with the lane
# count that the derivative's design file gives the bench. lane3/lane3.mk is read after this file,
# so its names appear in recipes only.
lane3_metal_bench:
	@$(MAKE) --no-print-directory lane3_rtl
	$(PYTHON) -c "import json, sys; d = json.load(open('$(LANE3_DESIGN)')); \
	    d['bench']['top'] = 'lpe_metal_tb'; d['bench']['files'] = ['$(LANE3_MODEL)', '$(METAL_BENCH)']; \
	    d['bench']['plusargs'] = [l.strip() for l in open('$(METAL_BENCH_RUNS)') if l.strip() and not l.startswith('#')]; \
	    json.dump(d, sys.stdout, indent=2)" > $(LANE3)/metal_bench.json
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(LANE3)/metal_bench.json SIM_BUILD=$(LANE3)/metal_bench
