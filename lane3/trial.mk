# THREE-LANE TRIAL LAYOUT
# The derivative's RTL copy taken through the flow on the kit update, with spare cells, to a global
# route of the placed design. It builds in build/lane3/synth, which the sign-off configuration
# names for its netlist, layout and SRAM LEF. The constraints are the 76.8 MHz grade's with the
# placement allowance (constraints/lane3/lpe_func.sdc), and lane3/settings.tcl holds what the
# derivative sets beyond the flow's settings.
LANE3_BUILD := $(LANE3)/synth
LANE3_SDC := $(LANE3_FUNC_SDC)
LANE3_SDC_FILES := $(LANE3_SDC) $(SDC_FILES)
LANE3_SETTINGS := lane3/settings.tcl
LANE3_RESULTS := $(LANE3_BUILD)/results
LANE3_REPORTS := $(LANE3_BUILD)/reports
LANE3_LOGS := $(LANE3_BUILD)/logs

# The core in um, on the site and row grid (specification, Three-lane floorplan).
LANE3_CORE := 2944.46 1202.24

# Setup uncertainty added before the tree, in ns: the derate's 5% early and late on an insertion
# delay of 4.8 ns at ss, as the compact's.
LANE3_ALLOWANCE := 0.48

LANE3_STAGES := synth $(filter-out spares,$(STAGES)) spares
.PHONY: $(addprefix lane3_,$(LANE3_STAGES)) lane3_times lane3_check_floorplan lane3_utilization lane3_pictures \
    lane3_congestion lane3_congestion_map lane3_channel_demand lane3_place_gate lane3_units lane3_units_fast lane3_unit_map \
    lane3_synth_four lane3_units_four lane3_spare_check lane3_route_global lane3_hold_share

# FLOW
LANE3_FLOW = $(MAKE) --no-print-directory BUILD=$(LANE3_BUILD) RTL_FILES="$(LANE3_RTL_FILES)" SDC=$(LANE3_SDC) \
    SDC_FILES="$(LANE3_SDC_FILES)" DONT_USE="$(DONT_USE) $(FAST_BANNED)" RC_RULES=$(abspath $(ECO_RULES)) \
    WIRE_RC_DIR=$(abspath $(ECO_KIT)) CORE_SIZE="$(LANE3_CORE)" GRADE_INPUTS="$(ECO_KIT_FILES) $(LANE3_SETTINGS)" \
    GRADE_SETTINGS=$(LANE3_SETTINGS) SPARES=1 TREE_DERATE_ALLOWANCE=$(LANE3_ALLOWANCE) \
    SDC_READ_DIRS="$(abspath constraints constraints/lane3)"

$(addprefix lane3_,$(LANE3_STAGES)): lane3_%: $(LANE3_DESIGN) $(ECO_KIT)/kit.txt
	@$(LANE3_FLOW) $*

lane3_times lane3_check_floorplan lane3_utilization lane3_pictures: lane3_%:
	@$(LANE3_FLOW) $*

# GLOBAL ROUTE
# The trial route of the placed design, or of LANE3_STAGE, with its guides for the channel count.
# Detailed routing is not run on the trial.
LANE3_STAGE ?= place_detail

lane3_congestion:
	@$(LANE3_FLOW) congestion CHECK_STAGE=$(LANE3_STAGE) GUIDES_OUT=$(abspath $(LANE3_RESULTS))/$(LANE3_STAGE).guide

lane3_congestion_map:
	$(PYTHON) scripts/congestion_map.py $(LANE3_REPORTS)/$(LANE3_STAGE)_congestion.rpt $(LANE3_REPORTS)/floorplan.txt \
	    $(LANE3_REPORTS)/$(LANE3_STAGE)_congestion.png

# Route crossings of the column channels, the row channel and the band, from the guides.
lane3_channel_demand:
	$(PYTHON) scripts/channel_demand.py --lef $(LANE3_BUILD)/kit/$(SRAM).lef --guides $(LANE3_RESULTS)/$(LANE3_STAGE).guide \
	    $(LANE3_RESULTS)/$(LANE3_STAGE).def

# The flow's global route of the tree's database, with its repair and antenna repair, stopping
# before detailed routing. Its database, guides and timing stay in the trial's folder.
LANE3_ROUTE_INPUTS := lane3/route_global.tcl flow/settings/route.tcl flow/scripts/legalize.tcl flow/scripts/report_timing.tcl \
    flow/settings/design.tcl flow/scripts/load.tcl flow/scripts/save.tcl $(LANE3_SDC_FILES) $(LANE3_SETTINGS) $(ECO_KIT_FILES) \
    $(LAYOUT_OPTIONS)

$(LANE3_BUILD)/stamps/route_global: $(LANE3_RESULTS)/cts.odb FORCE
	$(call write_stamp,$(LANE3_RESULTS)/cts.odb $(LANE3_ROUTE_INPUTS),$(THREADS))

$(LANE3_RESULTS)/route_global.odb: $(LANE3_BUILD)/stamps/route_global
	@echo "== lane3 route_global"
	@start=$$(date +%s); \
	STAGE=route_global DB_IN=$(LANE3_RESULTS)/cts.odb DB_OUT=$@.new DEF_OUT=$(LANE3_RESULTS)/route_global.def \
	NETLIST_OUT=$(LANE3_RESULTS)/route_global.v GUIDES_OUT=$(LANE3_RESULTS)/route_global.guide RESULTS=$(LANE3_RESULTS) \
	REPORTS=$(LANE3_REPORTS) SDC=$(LANE3_SDC) RC_RULES=$(abspath $(ECO_RULES)) WIRE_RC_DIR=$(abspath $(ECO_KIT)) \
	DONT_USE="$(DONT_USE) $(FAST_BANNED)" GRADE_SETTINGS=$(LANE3_SETTINGS) SRAM_LEF=$(LANE3_BUILD)/kit/$(SRAM).lef \
	SRAM_LIB=$(LANE3_BUILD)/kit/$(SRAM).lib $(LAYOUT) lane3/route_global.tcl > $(LANE3_LOGS)/route_global.log 2>&1 \
	    || { tail -n 30 $(LANE3_LOGS)/route_global.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(LANE3_LOGS)/route_global.seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LANE3_LOGS)/route_global.log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $@.new $@

lane3_route_global: $(LANE3_DESIGN) $(ECO_KIT)/kit.txt
	@$(LANE3_FLOW) cts
	@$(MAKE) --no-print-directory $(LANE3_RESULTS)/route_global.odb

# GATES
lane3_place_gate:
	$(PYTHON) scripts/slack_gate.py placement $(LANE3_REPORTS)/place_detail_timing.txt

# SYNTHESIS BY UNIT
# The derivative's RTL is also synthesized at four lanes, in its own folder, so that the lane count
# is compared on one RTL and one set of constraints.
LANE3_FOUR := $(LANE3)/four

lane3_synth_four: $(LANE3_DESIGN) $(ECO_KIT)/kit.txt
	@$(LANE3_FLOW) BUILD=$(LANE3_FOUR) LANES=4 synth

lane3_units_four:
	$(PYTHON) scripts/unit_cells.py --lib $(LIB_SLOW) --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(LANE3_FOUR)/results/synth.v

lane3_units:
	$(PYTHON) scripts/unit_cells.py --lib $(LIB_SLOW) --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(LANE3_RESULTS)/synth.v

lane3_units_fast:
	$(PYTHON) scripts/unit_cells.py --lib $(LIB_SLOW) --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(FAST_RESULTS)/synth.v

# Placed cells coloured by unit.
lane3_unit_map:
	$(PYTHON) scripts/unit_map.py --lib $(LIB_SLOW) --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
	    $(LANE3_RESULTS)/$(LANE3_STAGE).v $(LANE3_RESULTS)/$(LANE3_STAGE).def $(LANE3_REPORTS)/$(LANE3_STAGE)_units.png

# CHECKS
# Spare cells of the placed layout, on either clock, within the compact's distance.
lane3_spare_check:
	@test -f $(LANE3_RESULTS)/$(LANE3_STAGE).def || { echo "FAIL  lane3_spare_check: no layout $(LANE3_RESULTS)/$(LANE3_STAGE).def"; exit 1; }
	$(PYTHON) scripts/check_spares.py --lef $(SC_LEF) --lef $(LANE3_BUILD)/kit/$(SRAM).lef --distance $(COMPACT_SPARE_DISTANCE) \
	    --clock clk_core --clock clk_cfg --chains $(LANE3_REPORTS)/scan_chains.txt $(LANE3_RESULTS)/$(LANE3_STAGE).def

lane3_hold_share:
	$(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(LANE3_BUILD)/kit/$(SRAM).lef $(LANE3_RESULTS)/$(LANE3_STAGE).def
