# RELEASE 1.5
# Release 1.4's function with the reset crossings mended: the speed grade's RTL with
# eco/metal/rtl.patch (PREDICT and nominal prediction) and crossing/rtl.patch, and the project's
# model with eco/metal/model.patch and crossing/model.patch, in copies under its own build folder.
# The compact derivative's flow lays it out (make compact), so the metal ECO is no longer needed.
CROSSING := build/crossing
CROSSING_RTL := $(CROSSING)/rtl
CROSSING_MODEL := $(CROSSING)/model/lpe_model.sv
CROSSING_PATCH := crossing/rtl.patch
CROSSING_MODEL_PATCH := crossing/model.patch
CROSSING_DESIGN := $(CROSSING)/design.json
CROSSING_RTL_FILES := $(addprefix $(CROSSING_RTL)/,$(notdir $(RTL_FILES)))

.PHONY: crossing_rtl crossing_test crossing_bench

$(CROSSING)/stamps/rtl: $(FAST_DESIGN) FORCE
	@mkdir -p $(CROSSING)/stamps
	$(call write_stamp,$(FAST_RTL_FILES) model/lpe_model.sv $(METAL_PATCH) $(METAL_MODEL_PATCH) $(CROSSING_PATCH) \
	    $(CROSSING_MODEL_PATCH) $(FAST_DESIGN),$(CROSSING_RTL))

$(CROSSING_DESIGN): $(CROSSING)/stamps/rtl
	@rm -rf $(CROSSING)/patched && mkdir -p $(CROSSING)/patched/rtl $(CROSSING)/patched/model
	cp $(FAST_RTL_FILES) $(CROSSING)/patched/rtl/
	cp model/lpe_model.sv $(CROSSING)/patched/model/
	patch -s -d $(CROSSING)/patched -p1 < $(METAL_PATCH)
	patch -s -d $(CROSSING)/patched -p1 < $(METAL_MODEL_PATCH)
	patch -s -d $(CROSSING)/patched -p1 < $(CROSSING_PATCH)
	test ! -s $(CROSSING_MODEL_PATCH) || patch -s -d $(CROSSING)/patched -p1 < $(CROSSING_MODEL_PATCH)
	@rm -rf $(CROSSING_RTL) $(CROSSING)/model && mv $(CROSSING)/patched/rtl $(CROSSING_RTL) \
	    && mv $(CROSSING)/patched/model $(CROSSING)/model && rmdir $(CROSSING)/patched
	$(PYTHON) -c "import json, sys; d = json.load(open('$(FAST_DESIGN)')); \
	    d['files'] = [f.replace('$(FAST_RTL)/', '$(CROSSING_RTL)/', 1) for f in d['files']]; \
	    d['bench']['files'] = [f.replace('model/lpe_model.sv', '$(CROSSING_MODEL)') for f in d['bench']['files']]; \
	    d['model'] = '$(CROSSING_MODEL)'; d['flow']['sdc'] = ['$(COMPACT_SDC)']; \
	    json.dump(d, sys.stdout, indent=2)" > $@

crossing_rtl: $(CROSSING_DESIGN)

# The locked bench on release 1.5's RTL and model in both simulators, then at three lanes on the
# three-lane derivative's copy, which carries the same patches.
crossing_test: $(CROSSING_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(CROSSING_DESIGN) SIM_BUILD=$(CROSSING)/sim TEST_MORE=lane3_test

# The metal ECO's bench of PREDICT on release 1.5's RTL and model, in both simulators, then at three
# lanes on the three-lane derivative's copy.
$(CROSSING)/bench.json: $(CROSSING_DESIGN) eco/metal/lpe_metal_tb.sv eco/metal/bench_runs.txt
	$(PYTHON) -c "import json, sys; d = json.load(open('$(CROSSING_DESIGN)')); \
	    d['bench']['top'] = 'lpe_metal_tb'; d['bench']['files'] = ['$(CROSSING_MODEL)', '$(METAL_BENCH)']; \
	    d['bench']['plusargs'] = [l.strip() for l in open('$(METAL_BENCH_RUNS)') if l.strip() and not l.startswith('#')]; \
	    json.dump(d, sys.stdout, indent=2)" > $@

crossing_bench: $(CROSSING)/bench.json
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(CROSSING)/bench.json SIM_BUILD=$(CROSSING)/bench TEST_MORE=lane3_metal_bench
