# RELEASE
# Every step runs whatever the steps before it gave, and the summary fails the target unless each
# one passed. A verdict of SIGNOFF OPEN fails it too, because only SIGNOFF PASS signs the block off.
SIGNOFF_TOOL = signoff
RELEASE_MAKE = $(MAKE) --no-print-directory
RELEASE := build/release
SIGNOFF_RUNS := build/signoff
ECO_OUT := build/eco/results
ECO_CLOCKS := build/eco/reports
POWER_OUT := build/power_eco/results
POWER_CLOCKS := build/power_eco/reports

step = $(PYTHON) scripts/release.py run $(RELEASE)
signoff_step = $(PYTHON) scripts/release.py signoff $(RELEASE)

# The compact derivative's layout, its views and its checks are steps of their own.
.PHONY: eco_results power_results fast_results compact_results clock_report_eco clock_report_power test_release_checks

# SIGN-OFF RUNS
# A whole sign-off run holds most of its memory in its first part, while its checks run side by
# side, and then runs the DRC deck alone on one core for about as long again. The runs are started
# one after another by scripts/release.py: a run starts once every run going has only its DRC left,
# and only if the memory that they hold now and the next run's measured peak fit in
# SIGNOFF_BUDGET_MB, 85% of the machine's memory. A peak is that of every process of a whole run
# at eight cores, the routing check's router included, measured on lpe_power (21,805 MB) for the
# four configurations of the full outline and on lpe_compact (18,701 MB) for the compact one,
# with a tenth added (*Release 1.4*, Schedule).
SIGNOFF_JOBS := 8
SIGNOFF_BUDGET_MB := $(shell awk '/^MemTotal/ {print int($$2 * 0.85 / 1024)}' /proc/meminfo)
SIGNOFF_PEAK_FULL_MB := 24000
SIGNOFF_PEAK_COMPACT_MB := 20600
SIGNOFF_CONFIGS := frozen:lpe:$(SIGNOFF_PEAK_FULL_MB) eco:lpe_eco:$(SIGNOFF_PEAK_FULL_MB) \
    power:lpe_power:$(SIGNOFF_PEAK_FULL_MB) fast:lpe_fast:$(SIGNOFF_PEAK_FULL_MB) \
    compact:lpe_compact:$(SIGNOFF_PEAK_COMPACT_MB)
signoff_config = $(word 2,$(subst :, ,$(filter $(1):%,$(SIGNOFF_CONFIGS))))

.PHONY: signoff signoff_runs $(foreach config,$(SIGNOFF_CONFIGS),signoff_$(firstword $(subst :, ,$(config))))

# One run alone, for a configuration's sign-off outside the release.
$(foreach config,$(SIGNOFF_CONFIGS),signoff_$(firstword $(subst :, ,$(config)))): signoff_%:
	@$(signoff_step) signoff_$* -- $(SIGNOFF_TOOL) run signoff/$(call signoff_config,$*).toml \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(call signoff_config,$*)

signoff_runs:
	@mkdir -p $(RELEASE)
	@rm -f $(RELEASE)/signoff_plan.txt
	@$(foreach config,$(SIGNOFF_CONFIGS),echo "signoff_$(word 1,$(subst :, ,$(config))) $(word 3,$(subst :, ,$(config))) \
	    $(SIGNOFF_TOOL) run signoff/$(word 2,$(subst :, ,$(config))).toml -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_RUNS)/$(word 2,$(subst :, ,$(config)))" >> $(RELEASE)/signoff_plan.txt;)
	@echo "== sign-off runs, one after another on $(SIGNOFF_JOBS) cores each within $(SIGNOFF_BUDGET_MB) MB"
	@$(PYTHON) scripts/release.py schedule $(RELEASE) $(SIGNOFF_BUDGET_MB) $(RELEASE)/signoff_plan.txt

signoff:
	@rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	@$(step) gds -- $(RELEASE_MAKE) gds
	@$(step) eco -- $(RELEASE_MAKE) eco eco_results
	@$(step) power_eco -- $(RELEASE_MAKE) power_eco power_results
	@$(step) fast -- $(RELEASE_MAKE) fast fast_results
	@$(step) compact -- $(RELEASE_MAKE) compact compact_results
	@$(step) views -- $(RELEASE_MAKE) views
	@$(step) model_check -- $(RELEASE_MAKE) model_check
	@$(step) test_model_check -- $(RELEASE_MAKE) test_model_check
	@$(step) fast_views -- $(RELEASE_MAKE) fast_views
	@$(step) fast_model_check -- $(RELEASE_MAKE) fast_model_check
	@$(step) fast_test_model_check -- $(RELEASE_MAKE) fast_test_model_check
	@$(step) compact_views -- $(RELEASE_MAKE) compact_views
	@$(step) compact_model_check -- $(RELEASE_MAKE) compact_model_check
	@$(step) compact_test_model_check -- $(RELEASE_MAKE) compact_test_model_check

	@$(RELEASE_MAKE) signoff_runs

# The ECO keeps the frozen layout's chains, so both flushes read the flow's chain list. The ECO's
# hold share reads its DEF directly, since make hold_share takes the layout from the flow.
	@$(step) scan_flush_frozen -- $(RELEASE_MAKE) scan_flush CHECK_NETLIST=$(RESULTS)/finish.v CHECKS=$(RELEASE)/frozen
	@$(step) scan_flush_eco -- $(RELEASE_MAKE) scan_flush CHECK_NETLIST=$(ECO_OUT)/eco.v CHECKS=$(RELEASE)/eco
	@$(step) scan_flush_power -- $(RELEASE_MAKE) power_scan_flush
	@$(step) scan_flush_fast -- $(RELEASE_MAKE) fast_scan_flush
	@$(step) scan_flush_compact -- $(RELEASE_MAKE) compact_scan_flush
	@$(step) reset_check -- $(RELEASE_MAKE) reset_check CHECKS=$(RELEASE)/rtl
	@$(step) reset_check_power -- $(RELEASE_MAKE) power_reset_check
	@$(step) reset_check_fast -- $(RELEASE_MAKE) fast_reset_check
	@$(step) reset_check_netlist_frozen -- $(RELEASE_MAKE) reset_check_netlist RESET_NETLIST=$(RESULTS)/finish.v CHECKS=$(RELEASE)/frozen
	@$(step) reset_check_netlist_eco -- $(RELEASE_MAKE) reset_check_netlist RESET_NETLIST=$(ECO_OUT)/eco.v CHECKS=$(RELEASE)/eco
	@$(step) reset_check_netlist_power -- $(RELEASE_MAKE) reset_check_netlist RESET_NETLIST=$(POWER_OUT)/power.v CHECKS=$(RELEASE)/power
	@$(step) reset_check_netlist_fast -- $(RELEASE_MAKE) fast_reset_check_netlist
	@$(step) reset_check_netlist_compact -- $(RELEASE_MAKE) compact_reset_check_netlist
	@$(step) check_floorplan -- $(RELEASE_MAKE) check_floorplan
	@$(step) check_floorplan_fast -- $(RELEASE_MAKE) fast_check_floorplan
	@$(step) check_floorplan_compact -- $(RELEASE_MAKE) compact_check_floorplan
	@$(step) spare_check_compact -- $(RELEASE_MAKE) compact_spare_check
	@$(step) hold_share_frozen -- $(RELEASE_MAKE) hold_share HOLD_STAGE=finish
	@$(step) hold_share_eco -- $(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(ECO_OUT)/eco.def
	@$(step) hold_share_power -- $(RELEASE_MAKE) power_hold_share
	@$(step) hold_share_fast -- $(RELEASE_MAKE) fast_hold_share
	@$(step) hold_share_compact -- $(RELEASE_MAKE) compact_hold_share
	@$(step) banned_cells_eco -- $(RELEASE_MAKE) banned_cells CHECK_NETLIST=$(ECO_OUT)/eco.v CHECKS=$(RELEASE)/eco
	@$(step) banned_cells_power -- $(RELEASE_MAKE) banned_cells CHECK_NETLIST=$(POWER_OUT)/power.v CHECKS=$(RELEASE)/power
	@$(step) banned_cells_fast -- $(RELEASE_MAKE) fast_banned_cells
	@$(step) banned_cells_compact -- $(RELEASE_MAKE) compact_banned_cells
	@$(step) power_gating_probe -- $(RELEASE_MAKE) test_power_gating
	@$(step) clock_report_frozen -- $(RELEASE_MAKE) clock_report CLOCK_STAGE=finish
	@$(step) clock_report_eco -- $(RELEASE_MAKE) clock_report_eco
	@$(step) clock_report_power -- $(RELEASE_MAKE) clock_report_power
	@$(step) clock_report_fast -- $(RELEASE_MAKE) fast_clock_report
	@$(step) clock_report_compact -- $(RELEASE_MAKE) compact_clock_report
	@$(step) reset_timing_compact -- $(RELEASE_MAKE) compact_reset_timing
	@$(step) reset_timing_probe_compact -- $(RELEASE_MAKE) test_compact_reset_timing
	@$(step) crossing_check -- $(RELEASE_MAKE) crossing_check
	@$(step) crossing_probe -- $(RELEASE_MAKE) test_crossing_check
	@$(step) locked_bench_crossing -- $(RELEASE_MAKE) crossing_test
	@$(step) bench_crossing -- $(RELEASE_MAKE) crossing_bench

	@$(PYTHON) scripts/release.py summary $(RELEASE)

# The ECO's outputs that the later steps read. Make takes the folder eco/ for a finished target
# named eco when no rule builds it, so the step checks the files as well.
eco_results:
	@for file in eco.odb eco.def eco.v eco.gds; do \
	    test -s $(ECO_OUT)/$$file || { echo "FAIL  no ECO output $(ECO_OUT)/$$file"; exit 1; }; \
	done
	@echo "ECO outputs present in $(ECO_OUT)"

fast_results:
	@for file in fast.gds fast.def fast.odb fast.v synth.v; do \
	    test -s $(FAST_RESULTS)/$$file || { echo "FAIL  no speed grade output $(FAST_RESULTS)/$$file"; exit 1; }; \
	done
	@echo "speed grade outputs present in $(FAST_RESULTS)"

compact_results:
	@for file in compact.gds compact.def compact.odb compact.v synth.v; do \
	    test -s $(COMPACT_RESULTS)/$$file || { echo "FAIL  no compact derivative output $(COMPACT_RESULTS)/$$file"; exit 1; }; \
	done
	@echo "compact derivative outputs present in $(COMPACT_RESULTS)"

power_results:
	@for file in power.odb power.def power.v power.gds synth.v; do \
	    test -s $(POWER_OUT)/$$file || { echo "FAIL  no power ECO output $(POWER_OUT)/$$file"; exit 1; }; \
	done
	@echo "power ECO outputs present in $(POWER_OUT)"

# The ECO's clock report reads the parasitics that its last step extracted beside the database.
clock_report_eco: $(ECO_OUT)/eco.odb scripts/clock_report.tcl scripts/clock_report.py flow/scripts/clock_arrival.tcl
	@mkdir -p $(ECO_CLOCKS) $(LOGS)
	@rm -f $(ECO_CLOCKS)/eco_clocks.txt
	STAGE=eco DB_IN=$< RESULTS=$(ECO_OUT) REPORTS=$(ECO_CLOCKS) $(LAYOUT) scripts/clock_report.tcl > $(LOGS)/clocks_eco.log 2>&1 \
	    || { tail -n 20 $(LOGS)/clocks_eco.log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(ECO_CLOCKS)/eco_clocks.txt

clock_report_power: $(POWER_OUT)/power.odb scripts/clock_report.tcl scripts/clock_report.py flow/scripts/clock_arrival.tcl
	@mkdir -p $(POWER_CLOCKS) $(LOGS)
	@rm -f $(POWER_CLOCKS)/eco_clocks.txt
	STAGE=eco DB_IN=$< RESULTS=$(POWER_OUT) REPORTS=$(POWER_CLOCKS) $(LAYOUT) scripts/clock_report.tcl > $(LOGS)/clocks_power.log 2>&1 \
	    || { tail -n 20 $(LOGS)/clocks_power.log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(POWER_CLOCKS)/eco_clocks.txt

# CHECKS ON THEIR BAD INPUTS
# The view check must fail on a helper-bound SDC, a model without insertion delays and an empty
# view, the model check's judge on a missing figure, a cut-off run and a line it cannot read, and
# the release summary on an OPEN verdict and on a run cut off before its verdict. The judge must
# pass figures within the tolerance, and the summary a run that passed. The model check on a
# broken model needs the views and runs as make test_model_check.
RELEASE_CASES := build/checks/release_cases

# $(call release_expect,NAME,COMMAND,TEXT): COMMAND fails and prints TEXT
define release_expect
@$(2) > $(RELEASE_CASES)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(RELEASE_CASES)/$(1).log; then echo "PASS  $(1): exit $$status, '$(3)' found"; \
	else echo "FAIL  $(1): exit $$status, no '$(3)' in $(RELEASE_CASES)/$(1).log"; echo $(1) >> $(RELEASE_CASES)/failures; fi; \
	echo $(1) >> $(RELEASE_CASES)/runs
endef

model_judge = $(PYTHON) scripts/model_check.py compare --tolerance $(MODEL_CHECK_TOLERANCE) \
    --report $(RELEASE_CASES)/model_check.txt --pair tests/cases/model_check_flat.txt

test_release_checks:
	@rm -rf $(RELEASE_CASES) && mkdir -p $(RELEASE_CASES)
	@touch $(RELEASE_CASES)/failures $(RELEASE_CASES)/runs
	$(call release_expect,sdc_helper,$(PYTHON) scripts/check_views.py tests/cases handoff_helper.sdc,calls a clock-arrival helper)
	$(call release_expect,model_no_tree,$(PYTHON) scripts/check_views.py tests/cases handoff_no_tree.lib,no max_clock_tree_path)
	$(call release_expect,view_empty,$(PYTHON) scripts/check_views.py tests/cases handoff_empty.lef,handoff_empty.lef: empty)
	$(call release_expect,model_missing,$(model_judge) tests/cases/model_check_missing.txt,prof_valid min: missing from the model run)
	$(call release_expect,model_cut,$(model_judge) tests/cases/model_check_cut.txt,cut off before its end line)
	$(call release_expect,model_unparsed,$(model_judge) tests/cases/model_check_unparsed.txt,line 4 cannot be parsed)
	@$(model_judge) tests/cases/model_check_good.txt > $(RELEASE_CASES)/model_good.log 2>&1 \
	    && echo "PASS  model_good: exit 0" || { echo "FAIL  model_good: figures within the tolerance failed"; echo model_good >> $(RELEASE_CASES)/failures; }
	@echo model_good >> $(RELEASE_CASES)/runs
	@$(PYTHON) scripts/release.py run $(RELEASE_CASES)/open check -- true > /dev/null
	@$(PYTHON) scripts/release.py signoff $(RELEASE_CASES)/open signoff -- cat tests/cases/signoff_open.txt > /dev/null
	$(call release_expect,signoff_open,$(PYTHON) scripts/release.py summary $(RELEASE_CASES)/open,OPEN   signoff)
	@$(PYTHON) scripts/release.py signoff $(RELEASE_CASES)/cut signoff -- cat tests/cases/signoff_cut.txt > /dev/null
	$(call release_expect,signoff_cut,$(PYTHON) scripts/release.py summary $(RELEASE_CASES)/cut,no verdict on the last line)
	@$(PYTHON) scripts/release.py signoff $(RELEASE_CASES)/pass signoff -- cat tests/cases/signoff_pass.txt > /dev/null
	@$(PYTHON) scripts/release.py summary $(RELEASE_CASES)/pass > $(RELEASE_CASES)/signoff_pass.log 2>&1 \
	    && echo "PASS  signoff_pass: exit 0" || { echo "FAIL  signoff_pass: a passing run failed"; echo signoff_pass >> $(RELEASE_CASES)/failures; }
	@echo signoff_pass >> $(RELEASE_CASES)/runs
	@$(PYTHON) scripts/release.py schedule $(RELEASE_CASES)/plan 1000 tests/cases/signoff_plan.txt > /dev/null
	$(call release_expect,schedule_cut,$(PYTHON) scripts/release.py summary $(RELEASE_CASES)/plan,FAIL   signoff_two)
	$(call release_expect,schedule_unparsed,$(PYTHON) scripts/release.py schedule $(RELEASE_CASES)/unparsed 1000 tests/cases/signoff_plan_unparsed.txt,line 1 is not understood)
	@runs=$$(wc -l < $(RELEASE_CASES)/runs); failed=$$(wc -l < $(RELEASE_CASES)/failures); \
	echo "$$((runs - failed)) passed, $$failed failed"; test $$failed -eq 0
