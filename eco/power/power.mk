# POWER ECO
# The power ECO gates the SRAM port clocks on the kit-update ECO's routed database. Its RTL is the
# frozen RTL with eco/power/rtl.patch applied, in a copy under its own build folder, and its layout
# steps run on the kit update's scaled wires with the banned cells barred.
POWER_START ?= $(ECO_RESULTS)/eco.odb
POWER := build/power_eco
POWER_RTL := $(POWER)/rtl
POWER_RESULTS := $(POWER)/results
POWER_REPORTS := $(POWER)/reports
POWER_LOGS := $(POWER)/logs
POWER_STAMPS := $(POWER)/stamps
POWER_PATCH := eco/power/rtl.patch
POWER_DESIGN := $(POWER)/design.json
POWER_RTL_FILES := $(addprefix $(POWER_RTL)/,$(notdir $(RTL_FILES)))
POWER_CHAINS_IN := $(REPORTS)/scan_chains.txt
POWER_CHAINS := $(POWER_REPORTS)/scan_chains.txt
POWER_NETLIST ?= $(POWER_RESULTS)/power.v
POWER_DEF ?= $(POWER_RESULTS)/power.def

.PHONY: power_rtl power_synth power_test power_eco power_banned_cells power_hold_share power_scan_flush power_picture \
    power_times power_reset_check test_power_gating

# PATCHED RTL
# The copy is made again whenever the frozen RTL or the patch changes. Its design file is the
# project's with the RTL files taken from the copy.
$(POWER_STAMPS)/rtl: FORCE
	@mkdir -p $(POWER_STAMPS)
	$(call write_stamp,$(RTL_FILES) $(POWER_PATCH) design.json,$(POWER_RTL))

$(POWER_DESIGN): $(POWER_STAMPS)/rtl
	@rm -rf $(POWER)/patched && mkdir -p $(POWER)/patched/rtl
	cp $(RTL_FILES) $(POWER)/patched/rtl/
	patch -s -d $(POWER)/patched -p1 < $(POWER_PATCH)
	@rm -rf $(POWER_RTL) && mv $(POWER)/patched/rtl $(POWER_RTL) && rmdir $(POWER)/patched
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); \
	    d['files'] = [f.replace('rtl/', '$(POWER_RTL)/', 1) for f in d['files']]; \
	    json.dump(d, sys.stdout, indent=2)" > $@

power_rtl: $(POWER_DESIGN)

# The patched RTL against the bench as it stands, in both simulators.
power_test: $(POWER_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(POWER_DESIGN) SIM_BUILD=$(POWER)/sim

power_reset_check: $(POWER_DESIGN)
	@$(MAKE) --no-print-directory reset_check RTL_FILES="$(POWER_RTL_FILES)" CHECKS=$(POWER)/checks

# The gating without the closing edge after a calibration write must fail the bench: the macro
# keeps the write as its last access, and the lanes' later reads of that word come back undefined.
POWER_PROBE := $(POWER)/probe_exact
test_power_gating: $(POWER_DESIGN)
	@rm -rf $(POWER_PROBE) && mkdir -p $(POWER_PROBE)
	@cp -r $(POWER_RTL) $(POWER_PROBE)/rtl
	@patch -s -d $(POWER_PROBE) -p1 < tests/cases/power_exact_gating.patch
	@$(PYTHON) -c "import json, sys; d = json.load(open('$(POWER_DESIGN)')); \
	    d['files'] = [f.replace('$(POWER_RTL)/', '$(POWER_PROBE)/rtl/', 1) for f in d['files']]; \
	    d['bench']['plusargs'] = ['+test=workload']; json.dump(d, sys.stdout, indent=2)" > $(POWER_PROBE)/design.json
	@$(MAKE) --no-print-directory test_verilator DESIGN_JSON=$(POWER_PROBE)/design.json SIM_BUILD=$(POWER_PROBE)/sim \
	    > $(POWER_PROBE)/bench.log 2>&1 || true
	@if grep -q 'FAIL' $(POWER_PROBE)/bench.log && grep -q '^MISMATCH' $(POWER_PROBE)/sim/results/*.log; then \
	    echo "PASS  power_exact_gating: the bench fails, $$(grep -h -m1 '^MISMATCH' $(POWER_PROBE)/sim/results/*.log)"; \
	else echo "FAIL  power_exact_gating: the bench passes the gating without the closing edge"; \
	    cat $(POWER_PROBE)/bench.log; exit 1; fi

# SYNTHESIS
# The patched RTL is synthesized as the flow synthesizes the frozen RTL, with the kit update's
# banned cells barred. Its netlist names the patch's cells and is sign-off's reference.
POWER_BANNED = $(shell awk '!/^#/ && NF {print $$1}' $(ECO_KIT)/banned_cells.txt)

$(POWER_STAMPS)/synth: $(POWER_DESIGN) $(ECO_KIT)/kit.txt $(SRAM_LEF) $(SRAM_LIB) FORCE
	$(call write_stamp,$(POWER_RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SRAM_LEF) $(SRAM_LIB) $(ECO_KIT)/banned_cells.txt,$(DONT_USE) $(TOP))

$(POWER_RESULTS)/synth.v: $(POWER_STAMPS)/synth
	@mkdir -p $(POWER_RESULTS) $(POWER_REPORTS) $(POWER_LOGS)
	@echo "== power synth"
	@start=$$(date +%s); \
	RTL_FILES="$(POWER_RTL_FILES)" RESULTS=$(POWER_RESULTS) REPORTS=$(POWER_REPORTS) DONT_USE="$(DONT_USE) $(POWER_BANNED)" \
	    $(SYNTH) > $(POWER_LOGS)/synth.log 2>&1 || { tail -n 30 $(POWER_LOGS)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(POWER_LOGS)/synth.seconds

power_synth: $(POWER_RESULTS)/synth.v

# LAYOUT STEPS
# The patch step adds the gates, closing registers and enable cells, stitches each closing register
# into a chain and writes the new chain list. The repair and finish steps are the kit-update ECO's
# own, run in this folder.
POWER_ENV = RESULTS=$(POWER_RESULTS) REPORTS=$(POWER_REPORTS) ECO_KIT=$(ECO_KIT) RC_RULES=$(ECO_RULES) KIT_RULES=$(RC_RULES) \
    POWER_SYNTH=$(POWER_RESULTS)/synth.v SCAN_CHAINS_IN=$(POWER_CHAINS_IN)

# $(call power_step,STEP,SCRIPT,DATABASE IN,DATABASE OUT,EXTRA INPUTS)
define power_step
$(POWER_STAMPS)/$(1): $(3) $(5) $(ECO_KIT)/kit.txt FORCE
	@mkdir -p $(POWER_STAMPS)
	$$(call write_stamp,$(3) $(ECO_STEP_INPUTS) $(2) $(5),$(THREADS))

$(4): $(POWER_STAMPS)/$(1)
	@mkdir -p $(POWER_RESULTS) $(POWER_REPORTS) $(POWER_LOGS)
	@echo "== power_eco $(1)"
	@start=$$$$(date +%s); \
	$(POWER_ENV) STAGE=power_$(1) DB_IN=$(3) DB_OUT=$$@.new DEF_OUT=$$(basename $$@).def NETLIST_OUT=$$(basename $$@).v \
	$(LAYOUT) $(2) > $(POWER_LOGS)/$(1).log 2>&1 || { tail -n 30 $(POWER_LOGS)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(POWER_LOGS)/$(1).seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(POWER_LOGS)/$(1).log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@
endef

$(eval $(call power_step,patch,eco/power/patch.tcl,$(POWER_START),$(POWER_RESULTS)/power_patch.odb,$(POWER_RESULTS)/synth.v $(POWER_CHAINS_IN) flow/scripts/scan_common.tcl))
$(eval $(call power_step,repair,eco/repair.tcl,$(POWER_RESULTS)/power_patch.odb,$(POWER_RESULTS)/power_repair.odb,flow/scripts/clock_arrival.tcl))
$(eval $(call power_step,finish,eco/finish.tcl,$(POWER_RESULTS)/power_repair.odb,$(POWER_RESULTS)/power.odb,flow/settings/finish.tcl flow/scripts/report_timing.tcl))

$(POWER_RESULTS)/power.gds: $(POWER_RESULTS)/power.odb flow/scripts/gds.py
	@echo "== power_eco gds"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(POWER_DEF) -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out_file=$@.new -r flow/scripts/gds.py > $(POWER_LOGS)/gds.log 2>&1 || { tail -n 20 $(POWER_LOGS)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(POWER_LOGS)/gds.seconds
	@mv $@.new $@

# Cells and nets that differ between the kit-update ECO's DEF and the power ECO's.
$(POWER_REPORTS)/power_changes.txt: $(POWER_RESULTS)/power.odb scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $(basename $(POWER_START)).def $(POWER_DEF) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

power_eco: $(POWER_RESULTS)/power.gds $(POWER_RESULTS)/synth.v $(POWER_REPORTS)/power_changes.txt
	@cat $(POWER_REPORTS)/power_patch.txt $(POWER_REPORTS)/eco_finish.txt $(POWER_REPORTS)/power_changes.txt

power_times:
	@for step in patch repair finish gds; do \
	    test -f $(POWER_LOGS)/$$step.seconds && printf '%-14s %6s s\n' $$step "$$(cat $(POWER_LOGS)/$$step.seconds)"; \
	done; true

power_picture: $(POWER_RESULTS)/power.gds flow/scripts/gds_picture.py
	@mkdir -p $(POWER_REPORTS) $(POWER_LOGS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$< -rd image_file=$(POWER_REPORTS)/power.png -rd top=$(TOP) \
	    -r flow/scripts/gds_picture.py > $(POWER_LOGS)/picture.log 2>&1 || { tail -n 10 $(POWER_LOGS)/picture.log; exit 1; }

# CHECKS
power_banned_cells: $(ECO_KIT)/kit.txt
	@test -f "$(POWER_NETLIST)" || { echo "FAIL  power_banned_cells: no netlist $(POWER_NETLIST)"; exit 1; }
	$(PYTHON) scripts/banned_cells.py check $(ECO_KIT)/banned_cells.txt $(POWER_NETLIST)

power_scan_flush:
	@$(MAKE) --no-print-directory scan_flush CHECK_NETLIST=$(POWER_NETLIST) SCAN_CHAINS=$(POWER_CHAINS) CHECKS=$(POWER)/checks

power_hold_share:
	@test -f "$(POWER_DEF)" || { echo "FAIL  power_hold_share: no layout $(POWER_DEF)"; exit 1; }
	$(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(POWER_DEF)
