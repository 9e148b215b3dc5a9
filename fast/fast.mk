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

fast_times fast_check_floorplan fast_congestion fast_pictures fast_utilization: fast_%:
	@$(FAST_FLOW) $*

# ECO
# The last violations of the routed layout are mended on its database by fast/eco.tcl, and
# eco/finish.tcl fills it and writes the finished views, both on the kit update's scaled wires.
FAST_ECO_ENV = RESULTS=$(FAST_RESULTS) REPORTS=$(FAST_REPORTS) ECO_KIT=$(ECO_KIT) RC_RULES=$(ECO_RULES) KIT_RULES=$(RC_RULES) \
    SDC=$(FAST_SDC) WIRE_RC_DIR=$(abspath $(ECO_KIT)) DONT_USE="$(DONT_USE)"
FAST_ECO_INPUTS := $(ECO_STEP_INPUTS) $(FAST_SDC_FILES) flow/scripts/clock_arrival.tcl

# $(call fast_eco_step,STEP,SCRIPT,DATABASE IN,DATABASE OUT,EXTRA INPUTS)
define fast_eco_step
$(FAST)/stamps/$(1): $(3) $(ECO_KIT)/kit.txt FORCE
	@mkdir -p $(FAST)/stamps
	$$(call write_stamp,$(3) $(FAST_ECO_INPUTS) $(2) $(5),$(THREADS))

$(4): $(FAST)/stamps/$(1)
	@mkdir -p $(FAST_RESULTS) $(FAST_REPORTS) $(FAST_LOGS)
	@echo "== fast $(1)"
	@start=$$$$(date +%s); \
	$(FAST_ECO_ENV) STAGE=fast_$(1) DB_IN=$(3) DB_OUT=$$@.new DEF_OUT=$$(basename $$@).def NETLIST_OUT=$$(basename $$@).v \
	$(LAYOUT) $(2) > $(FAST_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FAST_LOGS)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(FAST_LOGS)/$(1).seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(FAST_LOGS)/$(1).log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@
endef

$(eval $(call fast_eco_step,eco,fast/eco.tcl,$(FAST_RESULTS)/finish.odb,$(FAST_RESULTS)/fast_eco.odb,))
$(eval $(call fast_eco_step,eco_finish,eco/finish.tcl,$(FAST_RESULTS)/fast_eco.odb,$(FAST_RESULTS)/fast.odb,flow/settings/finish.tcl flow/scripts/report_timing.tcl))

$(FAST_RESULTS)/fast.gds: $(FAST_RESULTS)/fast.odb flow/scripts/gds.py
	@echo "== fast gds"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(FAST_RESULTS)/fast.def -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out_file=$@.new -r flow/scripts/gds.py > $(FAST_LOGS)/fast_gds.log 2>&1 || { tail -n 20 $(FAST_LOGS)/fast_gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST_LOGS)/fast_gds.seconds
	@mv $@.new $@

$(FAST_REPORTS)/fast.png: $(FAST_RESULTS)/fast.gds flow/scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$< -rd image_file=$@ -rd top=$(TOP) \
	    -r flow/scripts/gds_picture.py > $(FAST_LOGS)/picture_fast.log 2>&1 || { tail -n 10 $(FAST_LOGS)/picture_fast.log; exit 1; }

.PHONY: fast fast_eco_times
fast: $(FAST_DESIGN) $(ECO_KIT)/kit.txt
	@$(FAST_FLOW) finish
	@$(MAKE) --no-print-directory $(FAST_RESULTS)/fast.gds $(FAST_REPORTS)/fast.png
	@cat $(FAST_REPORTS)/fast_eco.txt $(FAST_REPORTS)/eco_finish.txt

# CHECKS
# The clock report and the hold share read the finished layout, after the ECO.
fast_clock_report: $(FAST_RESULTS)/fast.odb scripts/clock_report.tcl scripts/clock_report.py flow/scripts/clock_arrival.tcl
	@rm -f $(FAST_REPORTS)/eco_clocks.txt
	$(FAST_ECO_ENV) STAGE=eco DB_IN=$< $(LAYOUT) scripts/clock_report.tcl > $(FAST_LOGS)/clocks_fast.log 2>&1 \
	    || { tail -n 20 $(FAST_LOGS)/clocks_fast.log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(FAST_REPORTS)/eco_clocks.txt

fast_hold_share:
	@test -f $(FAST_RESULTS)/fast.def || { echo "FAIL  fast_hold_share: no layout $(FAST_RESULTS)/fast.def"; exit 1; }
	$(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(FAST_RESULTS)/fast.def

# Every netlist that the flow wrote, from synthesis to finishing, must be free of banned cells.
FAST_NETLISTS = $(wildcard $(FAST_RESULTS)/synth.v $(foreach stage,$(STAGES) fast_eco fast,$(FAST_RESULTS)/$(stage).v))

fast_banned_cells: $(ECO_KIT)/kit.txt
	@test -f $(FAST_RESULTS)/synth.v -a -f $(FAST_RESULTS)/fast.v || { echo "FAIL  fast_banned_cells: no synthesized or finished netlist in $(FAST_RESULTS)"; exit 1; }
	@for netlist in $(FAST_NETLISTS); do \
	    $(PYTHON) scripts/banned_cells.py check $(ECO_KIT)/banned_cells.txt $$netlist || exit 1; \
	done

fast_scan_flush:
	@$(MAKE) --no-print-directory scan_flush CHECK_NETLIST=$(FAST_RESULTS)/fast.v SCAN_CHAINS=$(FAST_REPORTS)/scan_chains.txt \
	    CHECKS=$(FAST)/checks

fast_reset_check_netlist:
	@$(MAKE) --no-print-directory reset_check_netlist RESET_NETLIST=$(FAST_RESULTS)/fast.v CHECKS=$(FAST)/checks

# HAND-OFF VIEWS
# The speed grade's views, their model check and its probe, in a folder of their own.
FAST_VIEW_DB ?= $(FAST_RESULTS)/fast.odb
FAST_VIEW_ARGS = VIEW_DB=$(FAST_VIEW_DB) VIEWS=$(FAST)/views VIEW_WORK=$(FAST)/view_runs \
    VIEW_RC_RULES=$(ECO_RULES) VIEW_SDC_func=$(FAST_SDC) SDC_FILES="$(FAST_SDC_FILES)"

.PHONY: fast_views fast_model_check fast_test_model_check
fast_views fast_model_check fast_test_model_check: fast_%:
	@$(MAKE) --no-print-directory $* $(FAST_VIEW_ARGS)
