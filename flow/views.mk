# HAND-OFF VIEWS
# The views come from the power ECO's layout unless VIEW_DB names another database (release 1.0's
# came from build/eco/results/eco.odb). The GDS is taken from beside it, and the flow streams
# finish.odb as final.gds.
VIEW_DB ?= build/power_eco/results/power.odb
VIEW_GDS ?= $(patsubst %/finish.gds,%/final.gds,$(basename $(VIEW_DB)).gds)

# The kit update scales the wire capacitance, so an ECO database is extracted on the ECO's scaled
# rules and any other on the kit's own.
VIEW_RC_RULES ?= $(if $(filter build/eco/% build/power_eco/%,$(VIEW_DB)),build/eco/kit/rules.openrcx.sky130A,$(RC_RULES))

VIEWS := build/views
VIEW_WORK := build/view_runs

# Each mode's constraints as the flow reads them, which the speed grade replaces for func.
VIEW_SDC_func := constraints/lpe_func.sdc
VIEW_SDC_shift := constraints/lpe_shift.sdc
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_LIB_ss_100C_1v60 := $(LIB_SLOW)
VIEW_LIB_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff_n40C_1v95 := $(LIB_FAST)
VIEW_RULES_ss_100C_1v60 := max
VIEW_RULES_tt_025C_1v80 := nom
VIEW_RULES_ff_n40C_1v95 := min

VIEW_FILES := lpe.gds lpe.lef lpe.v lpe_pin_order.txt $(foreach mode,$(VIEW_MODES),lpe_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),lpe_$(corner).lib lpe_shift_$(corner).lib lpe_$(corner).spef)

.PHONY: views

# Every view is written again when the database, its GDS, the rules or a script changes.
$(VIEW_WORK)/stamp: $(VIEW_DB) $(VIEW_GDS) $(SRAM_LEF) $(SRAM_LIB) FORCE
	@mkdir -p $(VIEW_WORK)
	$(call write_stamp,$(VIEW_DB) $(VIEW_GDS) flow/scripts/views.tcl flow/settings/design.tcl $(SDC_FILES) $(VIEW_SDC_func) $(VIEW_SDC_shift) \
	    $(SRAM_LEF) $(SRAM_LIB) $(foreach corner,$(VIEW_CORNERS),$(VIEW_RC_RULES).$(VIEW_RULES_$(corner)).calibre),$(VIEW_DB) $(VIEW_RC_RULES))

# $(call view_session,STEP,LOG,OUTPUTS,CORNER,SETTINGS)
define view_session
@mkdir -p $(VIEWS) $(VIEW_WORK)
@echo "== views $(2)"
@VIEW_STEP=$(1) VIEW_DB=$(VIEW_DB) VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_CORNER=$(4) VIEW_LIB=$(VIEW_LIB_$(4)) \
    VIEW_RULES=$(VIEW_RULES_$(4)) VIEW_RC_RULES=$(VIEW_RC_RULES) $(5) $(LAYOUT) flow/scripts/views.tcl > $(VIEW_WORK)/$(2).log 2>&1 \
    || { rm -f $(3); tail -n 20 $(VIEW_WORK)/$(2).log; exit 1; }
@if grep -E '$(UNMATCHED_CONSTRAINT)' $(VIEW_WORK)/$(2).log; then rm -f $(3); echo "a constraint matches nothing"; exit 1; fi
endef

# ABSTRACT, NETLIST AND PIN ORDER
$(VIEWS)/lpe.lef $(VIEWS)/lpe.v $(VIEWS)/lpe_pin_order.txt &: $(VIEW_WORK)/stamp
	$(call view_session,abstract,abstract,$(VIEWS)/lpe.lef $(VIEWS)/lpe.v $(VIEWS)/lpe_pin_order.txt,ss_100C_1v60)

# PARASITICS
$(VIEWS)/lpe_%.spef: $(VIEW_WORK)/stamp
	$(call view_session,parasitics,parasitics_$*,$@,$*)

# CONSTRAINTS
# The timer writes each mode's constraints at the slow corner, with its routed wires.
$(VIEWS)/lpe_%.sdc: $(VIEWS)/lpe_ss_100C_1v60.spef
	$(call view_session,constraints,constraints_$*,$@,ss_100C_1v60,VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*))

# TIMING MODELS
# Each corner and mode has a session of its own. With several corners loaded, a model takes the
# slow corner's clock-to-output. The functional models are lpe_CORNER.lib and the shift models
# lpe_shift_CORNER.lib, and make takes the rule with the shorter stem for the latter.
$(VIEWS)/lpe_%.lib: $(VIEWS)/lpe_%.spef $(VIEWS)/lpe_func.sdc
	$(call view_session,model,model_$*,$@,$*,VIEW_MODE=func)

$(VIEWS)/lpe_shift_%.lib: $(VIEWS)/lpe_%.spef $(VIEWS)/lpe_shift.sdc
	$(call view_session,model,model_shift_$*,$@,$*,VIEW_MODE=shift)

$(VIEWS)/lpe.gds: $(VIEW_WORK)/stamp
	@mkdir -p $(VIEWS)
	cp $(VIEW_GDS) $@

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(PYTHON) scripts/check_views.py $(VIEWS) $(VIEW_FILES)
	@ls -l $(VIEWS)

# MODEL CHECK
# Each model, in a wrapper that passes every port through, is timed against the routed block (its
# netlist and SPEF with the kit's cells and the SRAM's run-time view) at every corner and in every
# mode, a session for each side. The check fails when a figure differs by more than the tolerance,
# or is missing or untimed on one side only.
# The tolerance is twice the worst difference measured on the ECO layout (10 ps at ss, 5 at tt, 3 at
# ff). The clock-to-output arcs gave most of it, on the safe side at both edges and also at the
# slew and load that they were written for, so it does not come from their tables. The input checks
# and the clock tree arcs, read from tables on the pins' transitions, gave up to 4 ps.
MODEL_CHECK_TOLERANCE := 0.020
MODEL_CHECK := $(VIEWS)/model_check
MODEL_CHECK_CORNERS ?= $(VIEW_CORNERS)
MODEL_CHECK_MODES ?= $(VIEW_MODES)
MODEL_CASES := $(VIEWS)/model_cases

# $(call model_file,CORNER,MODE)
model_file = $(if $(filter func,$(2)),lpe_$(1).lib,lpe_$(2)_$(1).lib)

.PHONY: model_check test_model_check

$(MODEL_CHECK)/lpe_wrapper.v: $(VIEWS)/lpe.v scripts/model_check.py
	@mkdir -p $(MODEL_CHECK)
	$(PYTHON) scripts/model_check.py wrapper $< $@

$(MODEL_CHECK)/lpe_%_compare.sdc $(MODEL_CHECK)/lpe_%_cells.sdc: $(VIEWS)/lpe_%.sdc scripts/model_check.py
	@mkdir -p $(MODEL_CHECK)
	$(PYTHON) scripts/model_check.py constraints $< $(MODEL_CHECK)/lpe_$*_compare.sdc $(MODEL_CHECK)/lpe_$*_cells.sdc

# $(call model_check_session,SIDE,CORNER,MODE,OUTPUT,SETTINGS)
define model_check_session
@mkdir -p $(dir $(4))
@echo "== model check $(1) $(2) $(3)"
@rm -f $(4)
@CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_OUT=$(4) CHECK_WORK=$(MODEL_CHECK) VIEWS=$(VIEWS) \
    VIEW_LIB=$(VIEW_LIB_$(2)) $(5) $(LAYOUT) flow/scripts/model_check.tcl > $(basename $(4)).log 2>&1 \
    || { rm -f $(4); tail -n 20 $(basename $(4)).log; exit 1; }
@if grep -E '$(UNMATCHED_CONSTRAINT)' $(basename $(4)).log; then rm -f $(4); echo "a constraint matches nothing"; exit 1; fi
endef

# $(call model_check_rules,CORNER,MODE)
define model_check_rules
$(MODEL_CHECK)/flat_$(1)_$(2).txt: $(VIEWS)/lpe.v $(VIEWS)/lpe_$(1).spef $(MODEL_CHECK)/lpe_$(2)_compare.sdc \
    $(SRAM_LEF) $(SRAM_LIB) flow/scripts/model_check.tcl
	$$(call model_check_session,flat,$(1),$(2),$$@)

$(MODEL_CHECK)/model_$(1)_$(2).txt: $(VIEWS)/$(call model_file,$(1),$(2)) $(VIEWS)/lpe.lef $(MODEL_CHECK)/lpe_wrapper.v \
    $(MODEL_CHECK)/lpe_$(2)_compare.sdc flow/scripts/model_check.tcl
	$$(call model_check_session,model,$(1),$(2),$$@,CHECK_MODEL=$$<)
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call model_check_rules,$(corner),$(mode)))))

MODEL_CHECK_RUNS := $(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach mode,$(MODEL_CHECK_MODES),$(corner)_$(mode)))

model_check: $(foreach run,$(MODEL_CHECK_RUNS),$(MODEL_CHECK)/flat_$(run).txt $(MODEL_CHECK)/model_$(run).txt)
	$(PYTHON) scripts/model_check.py compare --tolerance $(MODEL_CHECK_TOLERANCE) --report $(VIEWS)/model_check.txt \
	    $(foreach run,$(MODEL_CHECK_RUNS),--pair $(MODEL_CHECK)/flat_$(run).txt $(MODEL_CHECK)/model_$(run).txt)

# The check must fail on a model whose setup arc from col_valid is 0.5 ns late. It needs the views,
# so it stands apart from test_release_checks, which runs without a layout.
test_model_check: $(MODEL_CHECK)/flat_ss_100C_1v60_func.txt $(VIEWS)/lpe_ss_100C_1v60.lib $(VIEWS)/lpe.lef \
    $(MODEL_CHECK)/lpe_wrapper.v $(MODEL_CHECK)/lpe_func_compare.sdc tests/cases/model_arc_late.py
	@rm -rf $(MODEL_CASES) && mkdir -p $(MODEL_CASES)
	@$(PYTHON) tests/cases/model_arc_late.py $(VIEWS)/lpe_ss_100C_1v60.lib $(MODEL_CASES)/lpe_ss_100C_1v60.lib
	$(call model_check_session,model,ss_100C_1v60,func,$(MODEL_CASES)/model_ss_100C_1v60_func.txt,\
	    CHECK_MODEL=$(MODEL_CASES)/lpe_ss_100C_1v60.lib)
	@$(PYTHON) scripts/model_check.py compare --tolerance $(MODEL_CHECK_TOLERANCE) --report $(MODEL_CASES)/model_check.txt \
	    --pair $(MODEL_CHECK)/flat_ss_100C_1v60_func.txt $(MODEL_CASES)/model_ss_100C_1v60_func.txt > $(MODEL_CASES)/compare.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'FAIL  ss_100C_1v60 func: col_valid max: .* off by -0\.[45]' $(MODEL_CASES)/compare.log; then \
	    echo "PASS  model_arc_late: exit $$status, col_valid max off by about 0.5 ns"; echo "1 passed, 0 failed"; \
	else \
	    echo "FAIL  model_arc_late: exit $$status, no col_valid failure in $(MODEL_CASES)/compare.log"; echo "0 passed, 1 failed"; exit 1; \
	fi
