# COMPACT DERIVATIVE
# The compact derivative is the speed grade's constraints in an outline of at most 4.10 mm2, with
# spare cells. Its RTL is release 1.5's (crossing/crossing.mk), and was the speed grade's up to
# release 1.4, whose function the metal ECO added on release 1.3's layout. It is built by the whole flow in its own folder, on the kit update's banned list,
# scaled wire model and scaled extraction, like the speed grade. compact/settings.tcl holds what it
# sets beyond the flow's settings, and the stages before the clock tree take the tree's derate as
# setup uncertainty. Synthesis reads the files that its constraints source, which the speed grade's
# synthesis did not (lpe_common.sdc, SDC-002 in its log).
COMPACT := build/compact
COMPACT_SDC := constraints/compact/lpe_func.sdc
COMPACT_SDC_FILES := $(COMPACT_SDC) $(FAST_SDC_FILES)
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_RESULTS := $(COMPACT)/results
COMPACT_REPORTS := $(COMPACT)/reports
COMPACT_LOGS := $(COMPACT)/logs

# The core in um, on the site and row grid, for a die of at most 4,100,000 um2 (specification,
# Compact floorplan).
COMPACT_CORE := 3029.56 1343.68

# Setup uncertainty added before the tree, in ns: the derate's 5% early and late on the expected
# insertion delay of 4.8 ns at ss.
COMPACT_ALLOWANCE := 0.48

COMPACT_STAGES := synth $(filter-out spares,$(STAGES)) spares gds
.PHONY: compact $(addprefix compact_,$(COMPACT_STAGES)) compact_times compact_check_floorplan compact_congestion \
    compact_pictures compact_utilization compact_place_gate compact_tree_gate compact_spare_check compact_reset_timing \
    test_compact_reset_timing

# FLOW
COMPACT_FLOW = $(MAKE) --no-print-directory BUILD=$(COMPACT) RTL_FILES="$(CROSSING_RTL_FILES)" SDC=$(COMPACT_SDC) \
    SDC_FILES="$(COMPACT_SDC_FILES)" DONT_USE="$(DONT_USE) $(FAST_BANNED)" RC_RULES=$(abspath $(ECO_RULES)) \
    WIRE_RC_DIR=$(abspath $(ECO_KIT)) CORE_SIZE="$(COMPACT_CORE)" GRADE_INPUTS="$(ECO_KIT_FILES) $(COMPACT_SETTINGS)" \
    GRADE_SETTINGS=$(COMPACT_SETTINGS) SPARES=1 TREE_DERATE_ALLOWANCE=$(COMPACT_ALLOWANCE) \
    SDC_READ_DIRS="$(abspath constraints constraints/fast)"

$(addprefix compact_,$(COMPACT_STAGES)): compact_%: $(CROSSING_DESIGN) $(ECO_KIT)/kit.txt
	@$(COMPACT_FLOW) $*

compact_times compact_check_floorplan compact_congestion compact_pictures compact_utilization: compact_%:
	@$(COMPACT_FLOW) $*

# GATES
# Detailed routing starts only from a placement that meets setup with the tree's derate allowed
# for, and from a tree that meets setup with propagated clocks.
compact_place_gate:
	$(PYTHON) scripts/slack_gate.py placement $(COMPACT_REPORTS)/place_detail_timing.txt

compact_tree_gate:
	$(PYTHON) scripts/slack_gate.py tree $(COMPACT_REPORTS)/cts_timing.txt

# ECO
# compact/eco.tcl mends the last violations of the routed layout on its database, and
# eco/finish.tcl fills it and writes the finished views, both on the kit update's scaled wires.
COMPACT_ECO_ENV = RESULTS=$(COMPACT_RESULTS) REPORTS=$(COMPACT_REPORTS) ECO_KIT=$(ECO_KIT) RC_RULES=$(ECO_RULES) \
    KIT_RULES=$(RC_RULES) SDC=$(COMPACT_SDC) WIRE_RC_DIR=$(abspath $(ECO_KIT)) DONT_USE="$(DONT_USE)" \
    GRADE_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_ECO_INPUTS := $(ECO_STEP_INPUTS) $(COMPACT_SDC_FILES) $(COMPACT_SETTINGS) flow/settings/cts.tcl

# $(call compact_eco_step,STEP,SCRIPT,DATABASE IN,DATABASE OUT,EXTRA INPUTS)
define compact_eco_step
$(COMPACT)/stamps/$(1): $(3) $(ECO_KIT)/kit.txt FORCE
	@mkdir -p $(COMPACT)/stamps
	$$(call write_stamp,$(3) $(COMPACT_ECO_INPUTS) $(2) $(5),$(THREADS))

$(4): $(COMPACT)/stamps/$(1)
	@mkdir -p $(COMPACT_RESULTS) $(COMPACT_REPORTS) $(COMPACT_LOGS)
	@echo "== compact $(1)"
	@start=$$$$(date +%s); \
	$(COMPACT_ECO_ENV) STAGE=compact_$(1) DB_IN=$(3) DB_OUT=$$@.new DEF_OUT=$$(basename $$@).def NETLIST_OUT=$$(basename $$@).v \
	$(LAYOUT) $(2) > $(COMPACT_LOGS)/$(1).log 2>&1 || { tail -n 30 $(COMPACT_LOGS)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(COMPACT_LOGS)/$(1).seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(COMPACT_LOGS)/$(1).log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@
endef

$(eval $(call compact_eco_step,eco,compact/eco.tcl,$(COMPACT_RESULTS)/finish.odb,$(COMPACT_RESULTS)/compact_eco.odb,compact/eco_settings.tcl))
$(eval $(call compact_eco_step,eco_finish,eco/finish.tcl,$(COMPACT_RESULTS)/compact_eco.odb,$(COMPACT_RESULTS)/compact.odb,flow/settings/finish.tcl flow/scripts/report_timing.tcl))

$(COMPACT_RESULTS)/compact.gds: $(COMPACT_RESULTS)/compact.odb flow/scripts/gds.py
	@echo "== compact gds"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(COMPACT_RESULTS)/compact.def -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out_file=$@.new -r flow/scripts/gds.py > $(COMPACT_LOGS)/compact_gds.log 2>&1 || { tail -n 20 $(COMPACT_LOGS)/compact_gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(COMPACT_LOGS)/compact_gds.seconds
	@mv $@.new $@

$(COMPACT_REPORTS)/compact.png: $(COMPACT_RESULTS)/compact.gds flow/scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$< -rd image_file=$@ -rd top=$(TOP) \
	    -r flow/scripts/gds_picture.py > $(COMPACT_LOGS)/picture_compact.log 2>&1 || { tail -n 10 $(COMPACT_LOGS)/picture_compact.log; exit 1; }

# LAYOUT
compact: $(CROSSING_DESIGN) $(ECO_KIT)/kit.txt
	@$(COMPACT_FLOW) place_detail
	@$(MAKE) --no-print-directory compact_place_gate
	@$(COMPACT_FLOW) cts
	@$(MAKE) --no-print-directory compact_tree_gate
	@$(COMPACT_FLOW) finish
	@$(MAKE) --no-print-directory $(COMPACT_RESULTS)/compact.gds $(COMPACT_REPORTS)/compact.png
	@cat $(COMPACT_REPORTS)/compact_eco.txt $(COMPACT_REPORTS)/eco_finish.txt

# CHECKS
# Spare cells on the finished layout: count, mix, distance, island spread and ties, with the chains.
# The spare stage puts an island within 130 um of every logic cell of the global placement, and
# legalization then moves cells in the crowded column channels by up to 140 um, so the finished
# layout is held to 250 um.
COMPACT_SPARE_DISTANCE := 250

compact_spare_check:
	@test -f $(COMPACT_RESULTS)/compact.def || { echo "FAIL  compact_spare_check: no layout $(COMPACT_RESULTS)/compact.def"; exit 1; }
	$(PYTHON) scripts/check_spares.py --lef $(SC_LEF) --lef $(SRAM_LEF) --distance $(COMPACT_SPARE_DISTANCE) \
	    --chains $(COMPACT_REPORTS)/scan_chains.txt $(COMPACT_RESULTS)/compact.def

# The clock report reads the finished layout, and the hold share the layouts before and after the ECO.
compact_clock_report: $(COMPACT_RESULTS)/compact.odb scripts/clock_report.tcl scripts/clock_report.py flow/scripts/clock_arrival.tcl
	@rm -f $(COMPACT_REPORTS)/eco_clocks.txt
	$(COMPACT_ECO_ENV) STAGE=eco DB_IN=$< $(LAYOUT) scripts/clock_report.tcl > $(COMPACT_LOGS)/clocks_compact.log 2>&1 \
	    || { tail -n 20 $(COMPACT_LOGS)/clocks_compact.log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(COMPACT_REPORTS)/eco_clocks.txt

compact_hold_share:
	@for layout in finish compact; do \
	    test -f $(COMPACT_RESULTS)/$$layout.def || { echo "FAIL  compact_hold_share: no layout $(COMPACT_RESULTS)/$$layout.def"; exit 1; }; \
	    $(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(COMPACT_RESULTS)/$$layout.def || exit 1; \
	done

# Every netlist that the flow wrote, from synthesis to finishing, must be free of banned cells.
COMPACT_NETLISTS = $(wildcard $(COMPACT_RESULTS)/synth.v $(foreach stage,$(STAGES) compact_eco compact,$(COMPACT_RESULTS)/$(stage).v))

compact_banned_cells: $(ECO_KIT)/kit.txt
	@test -f $(COMPACT_RESULTS)/synth.v -a -f $(COMPACT_RESULTS)/compact.v || { echo "FAIL  compact_banned_cells: no synthesized or finished netlist in $(COMPACT_RESULTS)"; exit 1; }
	@for netlist in $(COMPACT_NETLISTS); do \
	    $(PYTHON) scripts/banned_cells.py check $(ECO_KIT)/banned_cells.txt $$netlist || exit 1; \
	done

compact_scan_flush:
	@$(MAKE) --no-print-directory scan_flush CHECK_NETLIST=$(COMPACT_RESULTS)/compact.v SCAN_CHAINS=$(COMPACT_REPORTS)/scan_chains.txt \
	    CHECKS=$(COMPACT)/checks

compact_reset_check_netlist:
	@$(MAKE) --no-print-directory reset_check_netlist RESET_NETLIST=$(COMPACT_RESULTS)/compact.v CHECKS=$(COMPACT)/checks

# HAND-OFF VIEWS
# The compact derivative's views, their model check and its probe, in a folder of their own.
COMPACT_VIEW_DB ?= $(COMPACT_RESULTS)/compact.odb
COMPACT_VIEW_ARGS = VIEW_DB=$(COMPACT_VIEW_DB) VIEWS=$(COMPACT)/views VIEW_WORK=$(COMPACT)/view_runs \
    VIEW_RC_RULES=$(ECO_RULES) VIEW_SDC_func=$(COMPACT_SDC) SDC_FILES="$(COMPACT_SDC_FILES)"

.PHONY: compact_clock_report compact_hold_share compact_banned_cells compact_scan_flush compact_reset_check_netlist \
    compact_views compact_model_check compact_test_model_check
compact_views compact_model_check compact_test_model_check: compact_%:
	@$(MAKE) --no-print-directory $* $(COMPACT_VIEW_ARGS)

# RESET ASSERTION
# The core reset's assertion, timed through the clear pins from the last stage of its synchronizer
# to the link registers, the SRAM pins and the clock gate enables, on the finished layout at ss
# (setup) and ff (hold). The check must fail when 12 ns more is asked of it.
COMPACT_RESET_ARGS = $(COMPACT_ECO_ENV) STAGE=compact_eco DB_IN=$(COMPACT_RESULTS)/compact.odb RESET_MACROS=8

compact_reset_timing: $(COMPACT_RESULTS)/compact.odb scripts/reset_timing.tcl
	@$(COMPACT_RESET_ARGS) RESET_REPORT=$(COMPACT_REPORTS)/reset_timing.txt $(LAYOUT) scripts/reset_timing.tcl \
	    > $(COMPACT_LOGS)/reset_timing.log 2>&1; status=$$?; cat $(COMPACT_REPORTS)/reset_timing.txt 2>/dev/null; \
	test $$status -eq 0 || { tail -n 5 $(COMPACT_LOGS)/reset_timing.log; echo "FAIL  compact_reset_timing"; exit 1; }
	@echo "PASS  compact_reset_timing"

test_compact_reset_timing: $(COMPACT_RESULTS)/compact.odb scripts/reset_timing.tcl
	@$(COMPACT_RESET_ARGS) RESET_MARGIN=12 RESET_REPORT=$(COMPACT_REPORTS)/reset_timing_margin.txt $(LAYOUT) \
	    scripts/reset_timing.tcl > $(COMPACT_LOGS)/reset_timing_margin.log 2>&1 \
	    && { echo "FAIL  test_compact_reset_timing: the check passes with 12 ns more asked"; exit 1; } \
	    || { grep -q '^FAIL  link registers, max' $(COMPACT_REPORTS)/reset_timing_margin.txt \
	        && echo "PASS  test_compact_reset_timing: $$(grep '^FAIL  link registers, max' $(COMPACT_REPORTS)/reset_timing_margin.txt)" \
	        || { echo "FAIL  test_compact_reset_timing: no verdict"; tail -n 5 $(COMPACT_LOGS)/reset_timing_margin.log; exit 1; }; }
