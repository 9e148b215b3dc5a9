# HAND-OFF VIEWS
# The views come from the post-ECO layout unless VIEW_DB names another database. The GDS is taken
# from beside it, and the flow streams finish.odb as final.gds.
VIEW_DB ?= build/eco/results/eco.odb
VIEW_GDS ?= $(patsubst %/finish.gds,%/final.gds,$(basename $(VIEW_DB)).gds)

# The kit update scales the wire capacitance, so an ECO database is extracted on the ECO's scaled
# rules and any other on the kit's own.
VIEW_RC_RULES ?= $(if $(filter build/eco/%,$(VIEW_DB)),build/eco/kit/rules.openrcx.sky130A,$(RC_RULES))

VIEWS := build/views
VIEW_WORK := build/view_runs
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_LIB_ss_100C_1v60 := $(LIB_SLOW)
VIEW_LIB_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff_n40C_1v95 := $(LIB_FAST)
VIEW_RULES_ss_100C_1v60 := max
VIEW_RULES_tt_025C_1v80 := nom
VIEW_RULES_ff_n40C_1v95 := min

VIEW_FILES := lpe.gds lpe.lef lpe.v lpe_pin_order.txt $(foreach mode,$(VIEW_MODES),lpe_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),lpe_$(corner).lib lpe_$(corner).spef)

.PHONY: views

# Every view is written again when the database, its GDS, the rules or a script changes.
$(VIEW_WORK)/stamp: $(VIEW_DB) $(VIEW_GDS) $(SRAM_LEF) $(SRAM_LIB) FORCE
	@mkdir -p $(VIEW_WORK)
	$(call write_stamp,$(VIEW_DB) $(VIEW_GDS) flow/scripts/views.tcl flow/settings/design.tcl $(SDC_FILES) \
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
	$(call view_session,constraints,constraints_$*,$@,ss_100C_1v60,VIEW_MODE=$*)

# TIMING MODELS
# Each corner has a session of its own. With several corners loaded, a model takes the slow
# corner's clock-to-output.
$(VIEWS)/lpe_%.lib: $(VIEWS)/lpe_%.spef $(VIEWS)/lpe_func.sdc
	$(call view_session,model,model_$*,$@,$*)

$(VIEWS)/lpe.gds: $(VIEW_WORK)/stamp
	@mkdir -p $(VIEWS)
	cp $(VIEW_GDS) $@

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(PYTHON) scripts/check_views.py $(VIEWS) $(VIEW_FILES)
	@ls -l $(VIEWS)
