# KIT-UPDATE ECO
# The ECO starts from the signed-off routed database and the synthesized netlist behind it, and
# writes its own build folder.
ECO_START ?= $(RESULTS)/finish.odb
ECO_SYNTH ?= $(RESULTS)/synth.v
ECO := build/eco
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_STAMPS := $(ECO)/stamps
ECO_KIT := $(ECO)/kit
ECO_BANNED_LIST ?= eco/banned_cells.txt

# Wire capacitance per unit length after the kit update, by layer.
WIRE_SCALE := met1=1.15 met2=1.15 met3=1.15 met4=1.08 met5=1.08
RULE_CORNERS := min nom max
ECO_RULES := $(ECO_KIT)/rules.openrcx.sky130A
ECO_KIT_FILES := $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl $(foreach corner,$(RULE_CORNERS),$(ECO_RULES).$(corner).calibre)

ECO_NETLIST ?= $(ECO_RESULTS)/eco.v
ECO_DEF ?= $(ECO_RESULTS)/eco.def

.PHONY: eco eco_kit eco_scale eco_banned_cells eco_hold_share eco_times eco_picture test_eco_checks

# KIT UPDATE
# The banned list is derived again from the installed Liberty and must equal the committed one.
# The extraction rules and the flow's wire model are scaled copies of the installed ones.
$(ECO_STAMPS)/kit: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(LIB_TYPICAL) $(ECO_BANNED_LIST) scripts/banned_cells.py scripts/scale_wires.py \
	    $(PLATFORM_DIR)/setRC.tcl $(foreach corner,$(RULE_CORNERS),$(RC_RULES).$(corner).calibre),$(WIRE_SCALE))

$(ECO_KIT)/kit.txt: $(ECO_STAMPS)/kit
	@mkdir -p $(ECO_KIT)
	$(PYTHON) scripts/banned_cells.py list $(LIB_TYPICAL) $(ECO_KIT)/banned_cells.txt > $@.new
	@cmp -s $(ECO_KIT)/banned_cells.txt $(ECO_BANNED_LIST) || { \
	    echo "FAIL  the banned list of the installed Liberty differs from $(ECO_BANNED_LIST):"; \
	    diff $(ECO_BANNED_LIST) $(ECO_KIT)/banned_cells.txt; exit 1; }
	@for corner in $(RULE_CORNERS); do \
	    $(PYTHON) scripts/scale_wires.py rules $(RC_RULES).$$corner.calibre $(ECO_RULES).$$corner.calibre \
	        $(addprefix --scale ,$(WIRE_SCALE)) >> $@.new || { cat $@.new; exit 1; }; \
	done
	$(PYTHON) scripts/scale_wires.py setrc $(PLATFORM_DIR)/setRC.tcl $(ECO_KIT)/setRC.tcl $(addprefix --scale ,$(WIRE_SCALE)) >> $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco_kit: $(ECO_KIT)/kit.txt

# ECO STEPS
# Each step saves its database, so that a change reruns the ECO from the step that it concerns.
# The extraction rules in RC_RULES are the scaled ones and KIT_RULES the installed ones.
ECO_STEP_INPUTS := eco/load.tcl eco/settings.tcl flow/scripts/load.tcl flow/scripts/save.tcl flow/scripts/legalize.tcl \
    flow/settings/design.tcl flow/settings/route.tcl $(SDC_FILES) $(SRAM_LEF) $(SRAM_LIB) $(LAYOUT_OPTIONS) $(ECO_KIT_FILES)
ECO_ENV = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_KIT=$(ECO_KIT) RC_RULES=$(ECO_RULES) KIT_RULES=$(RC_RULES)

# $(call eco_step,STEP,DATABASE IN,DATABASE OUT,EXTRA INPUTS)
define eco_step
$(ECO_STAMPS)/$(1): $(2) $(ECO_KIT)/kit.txt FORCE
	@mkdir -p $(ECO_STAMPS)
	$$(call write_stamp,$(2) $(ECO_STEP_INPUTS) eco/$(1).tcl $(4),$(THREADS))

$(3): $(ECO_STAMPS)/$(1)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "== eco $(1)"
	@start=$$$$(date +%s); \
	$(ECO_ENV) STAGE=eco_$(1) DB_IN=$(2) DB_OUT=$$@.new DEF_OUT=$$(basename $$@).def NETLIST_OUT=$$(basename $$@).v \
	$(LAYOUT) eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(ECO_LOGS)/$(1).seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO_LOGS)/$(1).log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@
endef

$(eval $(call eco_step,swap,$(ECO_START),$(ECO_RESULTS)/eco_swap.odb,))
$(eval $(call eco_step,repair,$(ECO_RESULTS)/eco_swap.odb,$(ECO_RESULTS)/eco_repair.odb,flow/scripts/clock_arrival.tcl))
$(eval $(call eco_step,finish,$(ECO_RESULTS)/eco_repair.odb,$(ECO_RESULTS)/eco.odb,flow/settings/finish.tcl flow/scripts/report_timing.tcl))

# The signed-off layout on the installed and on the scaled rules, with no change.
$(ECO_STAMPS)/scale: $(ECO_START) $(ECO_KIT)/kit.txt FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_START) $(ECO_STEP_INPUTS) eco/scale.tcl,$(THREADS))

$(ECO_REPORTS)/eco_scale.txt: $(ECO_STAMPS)/scale
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "== eco scale"
	@start=$$(date +%s); \
	$(ECO_ENV) STAGE=eco_scale DB_IN=$(ECO_START) $(LAYOUT) eco/scale.tcl > $(ECO_LOGS)/scale.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/scale.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_LOGS)/scale.seconds
	@cat $@

eco_scale: $(ECO_REPORTS)/eco_scale.txt

# GDS
$(ECO_RESULTS)/eco.gds: $(ECO_RESULTS)/eco.odb flow/scripts/gds.py
	@echo "== eco gds"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(ECO_RESULTS)/eco.def -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out_file=$@.new -r flow/scripts/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_LOGS)/gds.seconds
	@mv $@.new $@

# Sign-off compares the ECO netlist with the netlist that the signed-off layout was built from.
$(ECO_RESULTS)/synth.v: $(ECO_SYNTH)
	@mkdir -p $(ECO_RESULTS)
	cp $< $@

# Cells and nets that differ between the DEF of the start and the ECO's.
$(ECO_REPORTS)/eco_changes.txt: $(ECO_RESULTS)/eco.odb scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $(basename $(ECO_START)).def $(ECO_DEF) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

eco: $(ECO_REPORTS)/eco_scale.txt $(ECO_RESULTS)/eco.gds $(ECO_RESULTS)/synth.v $(ECO_REPORTS)/eco_changes.txt
	@cat $(ECO_REPORTS)/eco_scale.txt $(ECO_REPORTS)/eco_swap.txt $(ECO_REPORTS)/eco_finish.txt $(ECO_REPORTS)/eco_changes.txt

# The ECO layout drawn from its GDS, as make gds draws the flow's.
eco_picture: $(ECO_RESULTS)/eco.gds flow/scripts/gds_picture.py
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$< -rd image_file=$(ECO_REPORTS)/eco.png -rd top=$(TOP) \
	    -r flow/scripts/gds_picture.py > $(ECO_LOGS)/picture.log 2>&1 || { tail -n 10 $(ECO_LOGS)/picture.log; exit 1; }

eco_times:
	@for step in scale swap repair finish gds; do \
	    test -f $(ECO_LOGS)/$$step.seconds && printf '%-14s %6s s\n' $$step "$$(cat $(ECO_LOGS)/$$step.seconds)"; \
	done; true

# ECO CHECKS
eco_banned_cells: $(ECO_KIT)/kit.txt
	@test -f "$(ECO_NETLIST)" || { echo "FAIL  eco_banned_cells: no netlist $(ECO_NETLIST)"; exit 1; }
	$(PYTHON) scripts/banned_cells.py check $(ECO_KIT)/banned_cells.txt $(ECO_NETLIST)

eco_hold_share:
	@test -f "$(ECO_DEF)" || { echo "FAIL  eco_hold_share: no layout $(ECO_DEF)"; exit 1; }
	$(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(ECO_DEF)

# Each ECO check must fail on its bad input and print the fault.
ECO_CASES := $(ECO)/cases

# $(call eco_expect,NAME,COMMAND,TEXT): COMMAND fails and prints TEXT
define eco_expect
@$(2) > $(ECO_CASES)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(ECO_CASES)/$(1).log; then echo "PASS  $(1): exit $$status, '$(3)' found"; \
	else echo "FAIL  $(1): exit $$status, no '$(3)' in $(ECO_CASES)/$(1).log"; echo $(1) >> $(ECO_CASES)/failures; fi; \
	echo $(1) >> $(ECO_CASES)/runs
endef

test_eco_checks: $(ECO_KIT)/kit.txt
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	@touch $(ECO_CASES)/failures $(ECO_CASES)/runs
	$(call eco_expect,eco_banned_cells,$(MAKE) --no-print-directory eco_banned_cells ECO_NETLIST=tests/cases/banned_cell.v,mux4_1)
	$(call eco_expect,eco_hold_share,$(MAKE) --no-print-directory eco_hold_share ECO_DEF=tests/cases/hold_share_over.def,FAIL  hold buffers take)
	$(call eco_expect,banned_list_stale,$(MAKE) --no-print-directory eco_kit ECO=$(ECO_CASES)/stale \
	    ECO_BANNED_LIST=tests/cases/banned_list_stale.txt,differs from tests/cases/banned_list_stale.txt)
	$(call eco_expect,rules_unparsed,$(PYTHON) scripts/scale_wires.py rules tests/cases/rules_unparsed.calibre \
	    $(ECO_CASES)/rules_unparsed.calibre $(addprefix --scale ,$(WIRE_SCALE)),Metal 3 SIDEWALL)
	$(call eco_expect,rules_no_met5,$(PYTHON) scripts/scale_wires.py rules tests/cases/rules_no_met5.calibre \
	    $(ECO_CASES)/rules_no_met5.calibre $(addprefix --scale ,$(WIRE_SCALE)),no capacitance of met5 found)
	@runs=$$(wc -l < $(ECO_CASES)/runs); failed=$$(wc -l < $(ECO_CASES)/failures); \
	echo "$$((runs - failed)) passed, $$failed failed"; test $$failed -eq 0
