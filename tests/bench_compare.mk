# BENCH COMPARISON
# The bench and model of 7d03e32 with the trace prints of tests/cases/bench_trace_7d03e32.patch
# against the working tree's, both at four lanes on the released RTL, run by run over the runs
# of design.json. Only the COUNT reads listed in tests/cases/bench_compare_e8.txt may differ.
COMPARE := build/compare
COMPARE_BASE := 7d03e32
COMPARE_TRACE := tests/cases/bench_trace_7d03e32.patch
COMPARE_ALLOWED := tests/cases/bench_compare_e8.txt
COMPARE_SCRIPT := $(PYTHON) scripts/bench_compare.py

.PHONY: bench_compare bench_compare_simulator bench_compare_cases

# $(call compare_design,FOLDER) writes FOLDER/design.json for the bench and model in FOLDER/tree,
# or in the working tree when FOLDER has none, with +trace on every run.
define compare_design
	$(PYTHON) -c "import json, os, sys; d = json.load(open('design.json')); \
	    tree = '$(1)/tree/' if os.path.isdir('$(1)/tree') else ''; \
	    d['bench']['files'] = [tree + f for f in d['bench']['files']]; \
	    d['bench']['plusargs'] = [r + ' +trace' for r in d['bench']['plusargs']]; \
	    json.dump(d, sys.stdout, indent=2)" > $(1)/design.json
endef

$(COMPARE)/base/tree: $(COMPARE_TRACE)
	rm -rf $@ && mkdir -p $@
	git archive $(COMPARE_BASE) tb model | tar -x -C $@
	patch -s -d $@ -p1 < $(COMPARE_TRACE)

# $(call compare_runs,SIMULATOR TARGET,FOLDER) runs every bench run with +trace in FOLDER/SIDE.
define compare_runs
	@for side in old new; do \
	  rm -rf $(2)/$$side/results; mkdir -p $(2)/$$side; \
	  if [ $$side = old ]; then rm -rf $(2)/old/tree && cp -r $(COMPARE)/base/tree $(2)/old/tree; fi; \
	  $(call compare_design,$(2)/$$side); \
	  echo "== $$side bench"; \
	  $(MAKE) --no-print-directory $(1) DESIGN_JSON=$(2)/$$side/design.json SIM_BUILD=$(2)/$$side || exit 1; \
	done
endef

bench_compare: $(COMPARE)/base/tree
	$(call compare_runs,test_verilator,$(COMPARE)/verilator)
	$(COMPARE_SCRIPT) $(COMPARE)/verilator/old/results $(COMPARE)/verilator/new/results --allowed $(COMPARE_ALLOWED)

bench_compare_simulator: $(COMPARE)/base/tree
	$(call compare_runs,test_simulator,$(COMPARE)/simulator)
	$(COMPARE_SCRIPT) $(COMPARE)/simulator/old/results $(COMPARE)/simulator/new/results --allowed $(COMPARE_ALLOWED)

# BAD INPUTS
# The comparison must fail on the logs of bench_compare with one profile expectation changed by
# tests/cases/bench_compare_profile.sed, and on a model whose COUNT check takes drops and beats
# from different history entries (tests/cases/bench_compare_loose_count.patch).
bench_compare_cases:
	@test -d $(COMPARE)/verilator/new/results || { echo "FAIL  run bench_compare first"; exit 1; }
	@rm -rf $(COMPARE)/cases && mkdir -p $(COMPARE)/cases/profile
	cp $(COMPARE)/verilator/new/results/*.log $(COMPARE)/cases/profile/
	sed -i -f tests/cases/bench_compare_profile.sed $(COMPARE)/cases/profile/verilator_test_workload_trace.log
	@if $(COMPARE_SCRIPT) $(COMPARE)/verilator/old/results $(COMPARE)/cases/profile --allowed $(COMPARE_ALLOWED) \
	    > $(COMPARE)/cases/profile.log 2>&1; then cat $(COMPARE)/cases/profile.log; echo "FAIL  a changed profile expectation passed"; exit 1; fi
	@grep -q '^test_workload: 1 differences' $(COMPARE)/cases/profile.log && grep -q '^BENCH COMPARE FAIL' $(COMPARE)/cases/profile.log \
	    || { cat $(COMPARE)/cases/profile.log; echo "FAIL  the changed profile expectation was not the one difference"; exit 1; }
	@echo "PASS  bench_compare_profile: the changed line is the one difference"; grep -A3 '^test_workload' $(COMPARE)/cases/profile.log | tail -2 | cut -c1-140
	@mkdir -p $(COMPARE)/cases/loose/tree
	cp -r tb model $(COMPARE)/cases/loose/tree/
	patch -s -d $(COMPARE)/cases/loose/tree -p1 < tests/cases/bench_compare_loose_count.patch
	$(call compare_design,$(COMPARE)/cases/loose)
	@$(MAKE) --no-print-directory test_verilator DESIGN_JSON=$(COMPARE)/cases/loose/design.json SIM_BUILD=$(COMPARE)/cases/loose
	@if $(COMPARE_SCRIPT) $(COMPARE)/verilator/old/results $(COMPARE)/cases/loose/results --allowed $(COMPARE_ALLOWED) \
	    > $(COMPARE)/cases/loose.log 2>&1; then cat $(COMPARE)/cases/loose.log; echo "FAIL  a loosened COUNT check passed"; exit 1; fi
	@grep -q 'not listed as E8' $(COMPARE)/cases/loose.log \
	    || { cat $(COMPARE)/cases/loose.log; echo "FAIL  the loosened COUNT check failed for another reason"; exit 1; }
	@echo "PASS  bench_compare_loose_count: $$(grep -c 'not listed as E8' $(COMPARE)/cases/loose.log) COUNT reads differ"
