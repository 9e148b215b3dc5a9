include tools/tools.mk

THREADS := 8
TOP := lpe_top
PYTHON ?= python3

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
DONT_USE := *probe* *lpflow* *edfx* sky130_fd_sc_hd__dlclkp*

# DESIGN
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/lpe_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# BUILD
BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
KIT := $(BUILD)/kit
SRAM_LEF := $(KIT)/$(SRAM).lef
SRAM_LIB := $(KIT)/$(SRAM).lib

# A second speed grade builds in its own folder with these set (fast/fast.mk): CORE_SIZE fixes the
# core, WIRE_RC_DIR names the folder of the wire model's setRC.tcl, and GRADE_INPUTS lists the
# files beyond the flow's own that its stages read.
CORE_SIZE ?=
WIRE_RC_DIR ?=
GRADE_INPUTS ?=

# The compact derivative also names GRADE_SETTINGS, a settings file read after each stage's own,
# sets SPARES to 1 for the spare-cell stage after global placement, and gives TREE_DERATE_ALLOWANCE,
# the setup uncertainty added ahead of the clock tree.
GRADE_SETTINGS ?=
SDC_READ_DIRS ?=
SPARES ?=
TREE_DERATE_ALLOWANCE ?=

export TOP RTL_FILES SDC LIB_SLOW LIB_FAST RC_RULES SRAM_LIB TECH_LEF SC_LEF SRAM_LEF PLATFORM_DIR DONT_USE THREADS RESULTS REPORTS
export CORE_SIZE WIRE_RC_DIR GRADE_SETTINGS TREE_DERATE_ALLOWANCE SDC_READ_DIRS
export PYTHONDONTWRITEBYTECODE := 1

STAGES := floorplan pdn scan_swap place_global $(if $(filter 1,$(SPARES)),spares )scan_stitch place_detail cts route repair finish

.PHONY: all synth $(STAGES) gds check_floorplan utilization test_checks clock_report hold_share congestion equiv pictures readme_picture times clean_flow FORCE
all: place_detail

# The project's test runs the locked bench at four lanes on the released RTL, then at three lanes
# on the three-lane derivative's copy. Runs for other design files take no extra targets.
TEST_MORE = $(if $(filter design.json,$(DESIGN_JSON)),lane3_test)

include tools/sim.mk

# RUN-TIME VIEWS
# The SRAM's LEF gets a gate area on each input, so that the flow protects its pins from antenna
# damage. The flow's copy of its Liberty drops the 0.04 ns slew limit of the address and mask pins,
# because design repair at ss stops on it (RSZ-0090) or, on placement estimates, leaves the address
# drivers over it. In the flow those pins fall under the 0.75 ns that the SDC sets on the whole
# design. Sign-off reads the kit's own Liberty and checks 0.04 ns on the macro pins, which the
# address driver pairs meet on the extracted layout.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(KIT)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE/d' -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(KIT)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# STAMPS
# A stage's stamp holds the sums of its inputs and is rewritten only when they change, so a stage
# runs again when its inputs' content changes, whatever their dates.
define write_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth: $(SRAM_LEF) $(SRAM_LIB) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	$(call write_stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SRAM_LEF) $(SRAM_LIB),$(DONT_USE) $(TOP)$(if $(SDC_READ_DIRS), read $(SDC_READ_DIRS))$(if $(TREE_DERATE_ALLOWANCE), allowance $(TREE_DERATE_ALLOWANCE)))

$(RESULTS)/synth.v: $(STAMPS)/synth
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "== synth"
	@start=$$(date +%s); \
	$(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(LOGS)/synth.seconds

synth: $(RESULTS)/synth.v

# LAYOUT STAGES
STAGE_INPUTS := flow/settings/design.tcl flow/scripts/load.tcl flow/scripts/save.tcl $(SDC_FILES) \
    $(SRAM_LEF) $(SRAM_LIB) $(LAYOUT_OPTIONS) $(GRADE_INPUTS)
STAGE_FILES_floorplan := flow/settings/floorplan.tcl flow/pin_order.tcl
STAGE_FILES_pdn := flow/settings/power.tcl
STAGE_FILES_scan_stitch := flow/settings/scan.tcl flow/scripts/scan_common.tcl
STAGE_FILES_spares := flow/settings/spares.tcl
STAGE_FILES_place_global := flow/settings/place.tcl flow/scripts/report_timing.tcl
STAGE_FILES_place_detail := flow/settings/place.tcl flow/scripts/report_timing.tcl flow/scripts/legalize.tcl
STAGE_FILES_cts := flow/settings/cts.tcl flow/scripts/address_inputs.tcl flow/scripts/clock_arrival.tcl flow/scripts/legalize.tcl flow/scripts/report_timing.tcl
STAGE_FILES_route := flow/settings/route.tcl flow/scripts/legalize.tcl flow/scripts/report_timing.tcl
STAGE_FILES_repair := flow/settings/repair.tcl flow/scripts/address_inputs.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/scripts/legalize.tcl \
    flow/scripts/clock_arrival.tcl flow/scripts/report_timing.tcl
STAGE_FILES_finish := flow/settings/finish.tcl flow/scripts/report_timing.tcl

define layout_stage
$(STAMPS)/$(1): $(2) FORCE
	$$(call write_stamp,$(2) $(STAGE_INPUTS) flow/scripts/$(1).tcl $(STAGE_FILES_$(1)),$(THREADS)$(if $(CORE_SIZE), core $(CORE_SIZE))$(if $(TREE_DERATE_ALLOWANCE), allowance $(TREE_DERATE_ALLOWANCE)))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	STAGE=$(1) DB_IN=$(filter %.odb,$(2)) NETLIST_IN=$(filter %.v,$(2)) DB_OUT=$$@.new DEF_OUT=$(RESULTS)/$(1).def \
	NETLIST_OUT=$(RESULTS)/$(1).v $(LAYOUT) flow/scripts/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(LOGS)/$(1).seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/$(1).log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@

$(1): $(RESULTS)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(RESULTS)/synth.v))
$(eval $(call layout_stage,pdn,$(RESULTS)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(RESULTS)/pdn.odb))
$(eval $(call layout_stage,place_global,$(RESULTS)/scan_swap.odb))
ifeq ($(SPARES),1)
$(eval $(call layout_stage,spares,$(RESULTS)/place_global.odb))
$(eval $(call layout_stage,scan_stitch,$(RESULTS)/spares.odb))
else
$(eval $(call layout_stage,scan_stitch,$(RESULTS)/place_global.odb))
endif
$(eval $(call layout_stage,place_detail,$(RESULTS)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(RESULTS)/place_detail.odb))
$(eval $(call layout_stage,route,$(RESULTS)/cts.odb))
$(eval $(call layout_stage,repair,$(RESULTS)/route.odb))
$(eval $(call layout_stage,finish,$(RESULTS)/repair.odb))

# GDS
# KLayout streams the finished DEF with the kit's cell layouts and the SRAM's, copies the block's
# pins to the drawing datatype and draws the routed block. Sign-off reads final.def and final.gds.
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

$(RESULTS)/final.gds: $(RESULTS)/finish.odb flow/scripts/gds.py
	cp $(RESULTS)/finish.def $(RESULTS)/final.def
	@echo "== gds"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(RESULTS)/final.def -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out_file=$@.new -r flow/scripts/gds.py > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(LOGS)/gds.seconds
	@mv $@.new $@

$(REPORTS)/final.png: $(RESULTS)/final.gds flow/scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$< -rd image_file=$@ -rd top=$(TOP) \
	    -r flow/scripts/gds_picture.py > $(LOGS)/picture_final.log 2>&1 || { tail -n 10 $(LOGS)/picture_final.log; exit 1; }

gds: $(RESULTS)/final.gds $(REPORTS)/final.png

# CHECKS
# The floorplan check reads the placed design unless CHECK_STAGE names an earlier stage.
CHECK_STAGE ?= place_detail
FACTS := $(REPORTS)/$(CHECK_STAGE).facts

$(FACTS): $(RESULTS)/$(CHECK_STAGE).odb scripts/layout_facts.tcl flow/scripts/scan_common.tcl $(wildcard flow/settings/*.tcl) flow/pin_order.tcl $(GRADE_SETTINGS)
	STAGE=$(CHECK_STAGE) DB_IN=$< FACTS_OUT=$@.new $(LAYOUT) scripts/layout_facts.tcl > $(LOGS)/facts_$(CHECK_STAGE).log 2>&1 \
	    || { tail -n 20 $(LOGS)/facts_$(CHECK_STAGE).log; exit 1; }
	@mv $@.new $@

utilization: $(FACTS)
	$(PYTHON) scripts/utilization.py $<

check_floorplan: $(FACTS)
	$(PYTHON) scripts/utilization.py $<
	$(PYTHON) scripts/check_floorplan.py $<

# Each check must fail on its bad input under tests/cases: the judges on facts, and the flow's own
# checks on layouts of the floorplan and power grid stages with a fault put in.
test_checks: $(RESULTS)/pdn.odb
	@mkdir -p $(BUILD)/tests
	$(PYTHON) scripts/expect_failure.py --layout "$(LAYOUT)" --unmatched '$(UNMATCHED_CONSTRAINT)' tests/cases

# CLOCK REPORT
# Insertion delay and skew of each clock at both corners, port registers and SRAM clock pins
# included, for CLOCK_STAGE. The judge fails when a section of the report is missing.
CLOCK_STAGE ?= cts

clock_report: $(RESULTS)/$(CLOCK_STAGE).odb scripts/clock_report.tcl scripts/clock_report.py flow/scripts/clock_arrival.tcl
	@rm -f $(REPORTS)/$(CLOCK_STAGE)_clocks.txt
	STAGE=$(CLOCK_STAGE) DB_IN=$< $(LAYOUT) scripts/clock_report.tcl > $(LOGS)/clocks_$(CLOCK_STAGE).log 2>&1 \
	    || { tail -n 20 $(LOGS)/clocks_$(CLOCK_STAGE).log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(REPORTS)/$(CLOCK_STAGE)_clocks.txt

# HOLD BUFFERS
# Area of the hold buffers as a share of the cell area of HOLD_STAGE, which must stay under 8%.
HOLD_STAGE ?= finish

hold_share: $(RESULTS)/$(HOLD_STAGE).odb scripts/hold_share.py
	$(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(RESULTS)/$(HOLD_STAGE).def

# CONGESTION
# Trial global route
congestion: $(RESULTS)/$(CHECK_STAGE).odb flow/scripts/congestion.tcl
	STAGE=$(CHECK_STAGE) DB_IN=$< $(LAYOUT) flow/scripts/congestion.tcl > $(LOGS)/congestion_$(CHECK_STAGE).log 2>&1 \
	    || { tail -n 20 $(LOGS)/congestion_$(CHECK_STAGE).log; exit 1; }
	@grep -E '$(CONGESTION_SUMMARY)' $(LOGS)/congestion_$(CHECK_STAGE).log || true

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan_en held low and the scan outputs left out.
# The job runs in the build folder's real path, which the checker needs.
EQUIV_DIR = $(abspath $(shell realpath -m $(BUILD)))/equiv
EQUIV_STAGE := place_detail

equiv: $(RESULTS)/$(EQUIV_STAGE).odb $(RESULTS)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) \
	    > $(LOGS)/equiv_reference.log 2>&1 || { tail -n 20 $(LOGS)/equiv_reference.log; exit 1; }
	$(EQUIV_JOB) --folder $(EQUIV_DIR) --netlist $(RESULTS)/$(EQUIV_STAGE).v --stages $(RESULTS)/synth_stages --top $(TOP) \
	    --lib $(LIB_SLOW) --lib $(SRAM_LIB) --clock clk_core --clock clk_cfg --wall 3600 --threads $(THREADS)
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > equiv.out 2>&1; status=$$?; tail -n 3 equiv.out; exit $$status

# The same check on another netlist and RTL, named by EQUIV_NETLIST, EQUIV_RTL and EQUIV_STAGES.
equiv_netlist:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(EQUIV_RTL) \
	    > $(EQUIV_LOG) 2>&1 || { tail -n 20 $(EQUIV_LOG); exit 1; }
	$(EQUIV_JOB) --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) --top $(TOP) \
	    --lib $(LIB_SLOW) --lib $(SRAM_LIB) --clock clk_core --clock clk_cfg --wall 3600 --threads $(THREADS)
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > equiv.out 2>&1; status=$$?; tail -n 3 equiv.out; exit $$status

# PICTURES
pictures:
	@for stage in $(STAGES); do \
	    test -f $(RESULTS)/$$stage.def || continue; \
	    DEF_IN=$(RESULTS)/$$stage.def IMAGE_OUT=$(REPORTS)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/scripts/picture.tcl > $(LOGS)/picture_$$stage.log 2>&1 \
	        || { tail -n 10 $(LOGS)/picture_$$stage.log; exit 1; }; \
	    echo "$(REPORTS)/$$stage.png"; \
	done

# The README's picture of the placed block, small enough to read in a browser.
readme_picture: $(RESULTS)/place_detail.def
	@mkdir -p doc/images
	DEF_IN=$< IMAGE_OUT=doc/images/lpe_placed.png IMAGE_RESOLUTION=2.4 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/scripts/picture.tcl > $(LOGS)/picture_readme.log 2>&1 \
	    || { tail -n 10 $(LOGS)/picture_readme.log; exit 1; }

times:
	@for stage in synth $(STAGES) gds; do \
	    test -f $(LOGS)/$$stage.seconds && printf '%-14s %6s s\n' $$stage "$$(cat $(LOGS)/$$stage.seconds)"; \
	done; true

clean_flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(KIT)

FORCE:

include scripts/checks.mk
include eco/eco.mk
include eco/power/power.mk
include fast/fast.mk
include crossing/crossing.mk
include scripts/crossing.mk
include compact/compact.mk
include eco/metal/metal.mk
include eco/metal/bench.mk
include lane3/lane3.mk
include lane3/trial.mk
include tests/bench_compare.mk
include flow/views.mk
include signoff/signoff.mk
