# SPEED GRADE: 84.48 MHz
# The speed grade is built by the whole flow, from synthesis on, in its own build folder. Its RTL is
# release 1.1's (the frozen RTL with eco/power/rtl.patch) with fast/rtl.patch applied on top, and its
# constraints are constraints/fast/lpe_func.sdc with the shift mode's. The flow bars the kit
# update's banned cells from synthesis and every repair, times on the kit update's scaled wire
# model and extracts with its scaled rules, and keeps the 76.8 MHz grade's core so that the
# outline, pins and pin order stay those of release 1.1.
FAST := build/fast
FAST_RTL := $(FAST)/rtl
FAST_PATCH := fast/rtl.patch
FAST_DESIGN := $(FAST)/design.json
FAST_RTL_FILES := $(addprefix $(FAST_RTL)/,$(notdir $(RTL_FILES)))
FAST_SDC := constraints/fast/lpe_func.sdc
FAST_SDC_FILES := $(FAST_SDC) constraints/lpe_common.sdc constraints/lpe_shift.sdc
FAST_RESULTS := $(FAST)/results
FAST_REPORTS := $(FAST)/reports
FAST_LOGS := $(FAST)/logs
FAST_PERIODS := 11.837 23.674

# The core of release 1.0 and 1.1, in um, which their floorplan sized from the frozen netlist.
FAST_CORE := 3483.12 1740.80

# The committed banned list, which make eco_kit checks against the installed Liberty first.
FAST_BANNED = $(shell awk '!/^\#/ && NF {print $$1}' $(ECO_BANNED_LIST))

FAST_STAGES := synth $(STAGES) gds
.PHONY: fast_rtl fast_test fast_reset_check $(addprefix fast_,$(FAST_STAGES)) fast_times fast_check_floorplan \
    fast_clock_report fast_congestion fast_pictures fast_utilization fast_hold_share fast_banned_cells fast_scan_flush \
    fast_reset_check_netlist

# RTL
$(FAST)/stamps/rtl: FORCE
	@mkdir -p $(FAST)/stamps
	$(call write_stamp,$(RTL_FILES) $(POWER_PATCH) $(FAST_PATCH) design.json,$(FAST_RTL) $(FAST_PERIODS))

$(FAST_DESIGN): $(FAST)/stamps/rtl
	@rm -rf $(FAST)/patched && mkdir -p $(FAST)/patched/rtl
	cp $(RTL_FILES) $(FAST)/patched/rtl/
	patch -s -d $(FAST)/patched -p1 < $(POWER_PATCH)
	test ! -s $(FAST_PATCH) || patch -s -d $(FAST)/patched -p1 < $(FAST_PATCH)
	@rm -rf $(FAST_RTL) && mv $(FAST)/patched/rtl $(FAST_RTL) && rmdir $(FAST)/patched
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); \
	    d['files'] = [f.replace('rtl/', '$(FAST_RTL)/', 1) for f in d['files']]; \
	    periods = '$(FAST_PERIODS)'.split(); \
	    [c.update(period_ns=float(p), target_ns=float(p)) for c, p in zip(d['clocks'], periods)]; \
	    d['flow']['sdc'] = ['$(FAST_SDC)']; \
	    json.dump(d, sys.stdout, indent=2)" > $@

fast_rtl: $(FAST_DESIGN)

# The speed grade's RTL against the locked bench at this grade's period, in both simulators.
fast_test: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(FAST_DESIGN) SIM_BUILD=$(FAST)/sim

fast_reset_check: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory reset_check RTL_FILES="$(FAST_RTL_FILES)" CHECKS=$(FAST)/checks

# FLOW
# Each flow target runs the project's own stages with the speed grade's inputs: fast_STAGE builds
# the flow to STAGE (synth, floorplan ... finish, gds) in the speed grade's folder.
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_FILES="$(FAST_RTL_FILES)" SDC=$(FAST_SDC) \
    SDC_FILES="$(FAST_SDC_FILES)" DONT_USE="$(DONT_USE) $(FAST_BANNED)" RC_RULES=$(abspath $(ECO_RULES)) \
    WIRE_RC_DIR=$(abspath $(ECO_KIT)) CORE_SIZE="$(FAST_CORE)" GRADE_INPUTS="$(ECO_KIT_FILES)"

$(addprefix fast_,$(FAST_STAGES)): fast_%: $(FAST_DESIGN) $(ECO_KIT)/kit.txt
	@$(FAST_FLOW) $*

fast_times fast_check_floorplan fast_clock_report fast_congestion fast_pictures fast_utilization fast_hold_share: fast_%:
	@$(FAST_FLOW) $*

# CHECKS
# Every netlist that the flow wrote, from synthesis to finishing, must be free of banned cells.
FAST_NETLISTS = $(wildcard $(FAST_RESULTS)/synth.v $(foreach stage,$(STAGES),$(FAST_RESULTS)/$(stage).v))

fast_banned_cells: $(ECO_KIT)/kit.txt
	@test -f $(FAST_RESULTS)/synth.v -a -f $(FAST_RESULTS)/finish.v || { echo "FAIL  fast_banned_cells: no synthesized or finished netlist in $(FAST_RESULTS)"; exit 1; }
	@for netlist in $(FAST_NETLISTS); do \
	    $(PYTHON) scripts/banned_cells.py check $(ECO_KIT)/banned_cells.txt $$netlist || exit 1; \
	done

fast_scan_flush:
	@$(MAKE) --no-print-directory scan_flush CHECK_NETLIST=$(FAST_RESULTS)/finish.v SCAN_CHAINS=$(FAST_REPORTS)/scan_chains.txt \
	    CHECKS=$(FAST)/checks

fast_reset_check_netlist:
	@$(MAKE) --no-print-directory reset_check_netlist RESET_NETLIST=$(FAST_RESULTS)/finish.v CHECKS=$(FAST)/checks

# HAND-OFF VIEWS
# The speed grade's views, their model check and its probe, in a folder of their own.
FAST_VIEW_DB ?= $(FAST_RESULTS)/finish.odb
FAST_VIEW_ARGS = VIEW_DB=$(FAST_VIEW_DB) VIEWS=$(FAST)/views VIEW_WORK=$(FAST)/view_runs \
    VIEW_RC_RULES=$(ECO_RULES) VIEW_SDC_func=$(FAST_SDC) SDC_FILES="$(FAST_SDC_FILES)"

.PHONY: fast_views fast_model_check fast_test_model_check
fast_views fast_model_check fast_test_model_check: fast_%:
	@$(MAKE) --no-print-directory $* $(FAST_VIEW_ARGS)
