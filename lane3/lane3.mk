# THREE-LANE DERIVATIVE
# The three-lane derivative takes the function of the latest release: the speed grade's RTL with the
# metal ECO's patch (PREDICT and nominal prediction) and the reset crossings' mend of release 1.5,
# at LANES = 3, at 76.8 MHz. Its RTL is a copy under its own build folder: the speed grade's RTL,
# then eco/metal/rtl.patch, crossing/rtl.patch, lane3/rtl.patch (the parameter's default set to 3),
# then each fix found at three lanes, lane3/fix_*.patch in name order. Its model is the project's
# model with eco/metal/model.patch and crossing/model.patch. Four-lane runs use each released
# configuration's RTL.
LANE3 := build/lane3
LANE3_RTL := $(LANE3)/rtl
LANE3_MODEL := $(LANE3)/model/lpe_model.sv
LANE3_PATCH := lane3/rtl.patch
LANE3_FIXES := $(sort $(wildcard lane3/fix_*.patch))
LANE3_DESIGN := $(LANE3)/design.json
LANE3_RTL_FILES := $(addprefix $(LANE3_RTL)/,$(notdir $(RTL_FILES)))
LANE3_FUNC_SDC := constraints/lane3/lpe_func.sdc

# The bench and the model take the lane count from this define at elaboration, four when it is not
# given. The DUT takes it from the copy's parameter default, so the two are set apart here and in
# lane3/rtl.patch; a bench at four lanes on a three-lane DUT fails the workload on dropped beats.
LANE3_BENCH_DEFINES := LPE_LANES=3

.PHONY: lane3_rtl lane3_test lane3_metal_bench

$(LANE3)/stamps/rtl: $(FAST_DESIGN) FORCE
	@mkdir -p $(LANE3)/stamps
	$(call write_stamp,$(FAST_RTL_FILES) model/lpe_model.sv $(METAL_PATCH) $(METAL_MODEL_PATCH) $(CROSSING_PATCH) \
	    $(CROSSING_MODEL_PATCH) $(LANE3_PATCH) \
	    $(LANE3_FIXES) design.json,$(LANE3_RTL) $(LANE3_BENCH_DEFINES) $(LANE3_FUNC_SDC))

$(LANE3_DESIGN): $(LANE3)/stamps/rtl
	@rm -rf $(LANE3)/patched && mkdir -p $(LANE3)/patched/rtl $(LANE3)/patched/model
	cp $(FAST_RTL_FILES) $(LANE3)/patched/rtl/
	cp model/lpe_model.sv $(LANE3)/patched/model/
	patch -s -d $(LANE3)/patched -p1 < $(METAL_PATCH)
	patch -s -d $(LANE3)/patched -p1 < $(METAL_MODEL_PATCH)
	patch -s -d $(LANE3)/patched -p1 < $(CROSSING_PATCH)
	patch -s -d $(LANE3)/patched -p1 < $(CROSSING_MODEL_PATCH)
	patch -s -d $(LANE3)/patched -p1 < $(LANE3_PATCH)
	@for fix in $(LANE3_FIXES); do echo "patch $$fix"; patch -s -d $(LANE3)/patched -p1 < $$fix || exit 1; done
	@rm -rf $(LANE3_RTL) $(LANE3)/model && mv $(LANE3)/patched/rtl $(LANE3_RTL) \
	    && mv $(LANE3)/patched/model $(LANE3)/model && rmdir $(LANE3)/patched
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); \
	    d['files'] = [f.replace('rtl/', '$(LANE3_RTL)/', 1) for f in d['files']]; \
	    d['bench']['files'] = [f.replace('model/lpe_model.sv', '$(LANE3_MODEL)') for f in d['bench']['files']]; \
	    d['bench']['defines'] = '$(LANE3_BENCH_DEFINES)'.split(); \
	    d['model'] = '$(LANE3_MODEL)'; d['flow']['sdc'] = ['$(LANE3_FUNC_SDC)']; \
	    d['goal']['claimed'] = 3072; \
	    json.dump(d, sys.stdout, indent=2)" > $@

lane3_rtl: $(LANE3_DESIGN)

# The locked bench at three lanes on the derivative's copy, in both simulators.
lane3_test: $(LANE3_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(LANE3_DESIGN) SIM_BUILD=$(LANE3)/sim
