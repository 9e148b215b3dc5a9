# METAL ECO (release 1.4)
# A functional change made on the compact derivative's finished layout in its spare cells and in
# metal alone: the PREDICT register and the frame's nominal prediction. Its RTL and reference
# model are the speed grade's RTL with eco/metal/rtl.patch and the project's model with
# eco/metal/model.patch applied, in copies under its own build folder, since the other
# configurations run release 1.3's. The two patches were one file at release 1.4.
METAL := build/metal
METAL_RTL := $(METAL)/rtl
METAL_MODEL := $(METAL)/model/lpe_model.sv
METAL_PATCH := eco/metal/rtl.patch
METAL_MODEL_PATCH := eco/metal/model.patch
METAL_DESIGN := $(METAL)/design.json
METAL_RTL_FILES := $(addprefix $(METAL_RTL)/,$(notdir $(RTL_FILES)))
METAL_BENCH := eco/metal/lpe_metal_tb.sv
METAL_BENCH_RUNS := eco/metal/bench_runs.txt

.PHONY: metal_rtl metal_test metal_bench metal_address_log test_address_log metal_synth metal_cones metal_list metal_apply metal_wires

# PATCHED RTL AND MODEL
# The copy is made again whenever the speed grade's RTL, the model or the patch changes. Its
# design file is the speed grade's with the RTL and the model taken from the copy.
$(METAL)/stamps/rtl: $(FAST_DESIGN) FORCE
	@mkdir -p $(METAL)/stamps
	$(call write_stamp,$(FAST_RTL_FILES) model/lpe_model.sv $(METAL_PATCH) $(METAL_MODEL_PATCH) $(FAST_DESIGN),$(METAL_RTL))

$(METAL_DESIGN): $(METAL)/stamps/rtl
	@rm -rf $(METAL)/patched && mkdir -p $(METAL)/patched/rtl $(METAL)/patched/model
	cp $(FAST_RTL_FILES) $(METAL)/patched/rtl/
	cp model/lpe_model.sv $(METAL)/patched/model/
	patch -s -d $(METAL)/patched -p1 < $(METAL_PATCH)
	patch -s -d $(METAL)/patched -p1 < $(METAL_MODEL_PATCH)
	@rm -rf $(METAL_RTL) $(METAL)/model && mv $(METAL)/patched/rtl $(METAL_RTL) \
	    && mv $(METAL)/patched/model $(METAL)/model && rmdir $(METAL)/patched
	$(PYTHON) -c "import json, sys; d = json.load(open('$(FAST_DESIGN)')); \
	    d['files'] = [f.replace('$(FAST_RTL)/', '$(METAL_RTL)/', 1) for f in d['files']]; \
	    d['bench']['files'] = [f.replace('model/lpe_model.sv', '$(METAL_MODEL)') for f in d['bench']['files']]; \
	    d['model'] = '$(METAL_MODEL)'; d['flow']['sdc'] = ['$(COMPACT_SDC)']; \
	    json.dump(d, sys.stdout, indent=2)" > $@

metal_rtl: $(METAL_DESIGN)

# The locked bench on the patched RTL with the patched model, in both simulators: the evidence that
# nothing else moved. It runs at three lanes on the three-lane derivative's copy too, which carries
# the same patch.
metal_test: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(METAL_DESIGN) SIM_BUILD=$(METAL)/sim TEST_MORE=lane3_test

# The ECO's own bench, written from the specification, in both simulators, then at three lanes on the
# three-lane derivative's copy. Its runs are listed one a
# line in eco/metal/bench_runs.txt, as in the extra bench of signoff/lpe_metal.toml.
$(METAL)/bench.json: $(METAL_DESIGN) $(METAL_BENCH) $(METAL_BENCH_RUNS)
	$(PYTHON) -c "import json, sys; d = json.load(open('$(METAL_DESIGN)')); \
	    d['bench']['top'] = 'lpe_metal_tb'; d['bench']['files'] = ['$(METAL_MODEL)', '$(METAL_BENCH)']; \
	    d['bench']['plusargs'] = [l.strip() for l in open('$(METAL_BENCH_RUNS)') if l.strip() and not l.startswith('#')]; \
	    json.dump(d, sys.stdout, indent=2)" > $@

metal_bench: $(METAL)/bench.json
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(METAL)/bench.json SIM_BUILD=$(METAL)/bench TEST_MORE=lane3_metal_bench

# ADDRESS CHOICE
# Every run of the locked bench on release 1.3's RTL, in both simulators, with a logger bound to
# the top that prints each accepted command; scripts/address_log.py lists the free words touched.
$(METAL)/address_log.json: FORCE
	@mkdir -p $(METAL)
	$(PYTHON) -c "import json, sys; d = json.load(open('$(FAST_DESIGN)')); \
	    d['bench']['files'] = d['bench']['files'] + ['eco/metal/address_log.sv']; \
	    json.dump(d, sys.stdout, indent=2)" > $@

metal_address_log: $(FAST_DESIGN) $(METAL)/address_log.json
	@mkdir -p $(METAL)/reports
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(METAL)/address_log.json SIM_BUILD=$(METAL)/address_log
	$(PYTHON) eco/metal/address_log.py $(METAL)/address_log/results --chosen 0x404 > $(METAL)/reports/address_log.txt \
	    || { cat $(METAL)/reports/address_log.txt; exit 1; }
	@cat $(METAL)/reports/address_log.txt

# A run log that writes PREDICT's word must fail the address check.
test_address_log:
	@$(PYTHON) eco/metal/address_log.py tests/cases/address_log_hit --chosen 0x404 > $(METAL)/address_log_hit.txt 2>&1 \
	    && { echo "FAIL  address_log_hit: a run that writes 0x404 passes"; exit 1; } \
	    || { grep -q '^FAIL  address_log: 0x404' $(METAL)/address_log_hit.txt \
	        && echo "PASS  address_log_hit: $$(tail -n 1 $(METAL)/address_log_hit.txt)" \
	        || { echo "FAIL  address_log_hit: no verdict"; cat $(METAL)/address_log_hit.txt; exit 1; }; }

# SYNTHESIS
# The patched RTL is synthesized as the compact derivative's RTL was, in a folder of its own. Its
# netlist is sign-off's reference for the ECO layout, and the cone comparison's. The flow's own
# rule writes it, so no rule here may name that file.
METAL_FLOW = $(MAKE) --no-print-directory BUILD=$(METAL)/synth RTL_FILES="$(METAL_RTL_FILES)" SDC=$(COMPACT_SDC) \
    SDC_FILES="$(COMPACT_SDC_FILES)" DONT_USE="$(DONT_USE) $(FAST_BANNED)" RC_RULES=$(abspath $(ECO_RULES)) \
    WIRE_RC_DIR=$(abspath $(ECO_KIT)) CORE_SIZE="$(COMPACT_CORE)" GRADE_INPUTS="$(ECO_KIT_FILES) $(COMPACT_SETTINGS)" \
    GRADE_SETTINGS=$(COMPACT_SETTINGS) SPARES=1 TREE_DERATE_ALLOWANCE=$(COMPACT_ALLOWANCE) \
    SDC_READ_DIRS="$(abspath constraints constraints/fast)"
METAL_SYNTH := $(METAL)/synth/results/synth.v

metal_synth: $(METAL_DESIGN) $(ECO_KIT)/kit.txt
	@$(METAL_FLOW) synth

# CONE COMPARISON
# The synthesis of the patched RTL against the compact derivative's finished netlist, register by
# register, in a random pass and in a pass with the command address at PREDICT's word, both in
# functional mode. It lists the registers whose next state the change alters and those the
# finished netlist lacks.
METAL_START_NETLIST := $(COMPACT_RESULTS)/compact.v
METAL_FOCUS := $(shell $(PYTHON) -c "print(','.join(f'u_cfg.command_address[{i}]={(0x101 >> i) & 1}' for i in range(10)))")

$(METAL)/reports/cones.txt: $(METAL)/synth/results/synth.v $(METAL_START_NETLIST) eco/metal/cones.py eco/metal/netlist.py FORCE
	@mkdir -p $(METAL)/reports
	$(PYTHON) eco/metal/cones.py --liberty $(LIB_TYPICAL) --reference $(METAL)/synth/results/synth.v \
	    --layout $(METAL_START_NETLIST) --hold scan_en=0 --hold test_mode=0 --focus "$(METAL_FOCUS)" > $@.new
	@mv $@.new $@ && cat $@

metal_cones: $(METAL)/reports/cones.txt

# CHANGE LIST
METAL_NODES := eco/metal/nodes.txt
METAL_LIST := $(METAL)/reports/change_list.txt
METAL_TABLE := $(METAL)/results/change_list.tsv
LIB_TYPICAL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The list is cheap, so it is always written again. The edit redoes only when its content changes.
$(METAL_TABLE): $(METAL_NODES) eco/metal/change_list.py eco/metal/netlist.py $(COMPACT_RESULTS)/compact.v $(COMPACT_RESULTS)/compact.def FORCE
	@mkdir -p $(METAL)/results $(METAL)/reports
	$(PYTHON) eco/metal/change_list.py --nodes $(METAL_NODES) --netlist $(COMPACT_RESULTS)/compact.v \
	    --def $(COMPACT_RESULTS)/compact.def --liberty $(LIB_TYPICAL) --slow-liberty $(LIB_SLOW) \
	    --list $(METAL_LIST) --table $@

metal_list: $(METAL_TABLE)

# APPLY AND ROUTE
# eco/metal/apply.tcl carries out the change list on the compact derivative's finished database and
# routes the nets whose pins changed, on the kit update's scaled wires, as the compact's ECO did.
METAL_RESULTS := $(METAL)/results
METAL_REPORTS := $(METAL)/reports
METAL_LOGS := $(METAL)/logs
METAL_ECO_ENV = RESULTS=$(METAL_RESULTS) REPORTS=$(METAL_REPORTS) ECO_KIT=$(ECO_KIT) RC_RULES=$(ECO_RULES) \
    KIT_RULES=$(RC_RULES) SDC=$(COMPACT_SDC) WIRE_RC_DIR=$(abspath $(ECO_KIT)) DONT_USE="$(DONT_USE)" \
    GRADE_SETTINGS=$(COMPACT_SETTINGS) METAL_TABLE=$(METAL_TABLE)

$(METAL)/stamps/apply: $(COMPACT_RESULTS)/compact.odb $(METAL_TABLE) $(ECO_KIT)/kit.txt FORCE
	@mkdir -p $(METAL)/stamps
	$(call write_stamp,$(COMPACT_RESULTS)/compact.odb $(METAL_TABLE) $(COMPACT_ECO_INPUTS) eco/metal/apply.tcl,$(THREADS))

$(METAL_RESULTS)/metal.odb: $(METAL)/stamps/apply
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	@echo "== metal apply"
	@start=$$(date +%s); \
	$(METAL_ECO_ENV) STAGE=metal_apply DB_IN=$(COMPACT_RESULTS)/compact.odb DB_OUT=$@.new DEF_OUT=$(METAL_RESULTS)/metal.def \
	    NETLIST_OUT=$(METAL_RESULTS)/metal.v $(LAYOUT) eco/metal/apply.tcl > $(METAL_LOGS)/apply.log 2>&1 \
	    || { tail -n 30 $(METAL_LOGS)/apply.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(METAL_LOGS)/apply.seconds
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(METAL_LOGS)/apply.log; then echo "a constraint matches nothing"; exit 1; fi
	@mv $@.new $@
	@cat $(METAL_REPORTS)/metal_apply.txt

$(METAL_RESULTS)/metal.gds: $(METAL_RESULTS)/metal.odb flow/scripts/gds.py
	@echo "== metal gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(METAL_RESULTS)/metal.def -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out_file=$@.new -r flow/scripts/gds.py > $(METAL_LOGS)/gds.log 2>&1 || { tail -n 20 $(METAL_LOGS)/gds.log; exit 1; }
	@mv $@.new $@

metal_apply: $(METAL_RESULTS)/metal.odb

# WIRES
# The finished wiring against the compact's, net by net and layer by layer: the nets rerouted,
# and the masks that the fix changes. met5 and via4, the power grid's, must not change.
$(METAL_REPORTS)/wires.txt: $(METAL_RESULTS)/metal.odb eco/metal/wires.py
	awk -F'\t' '!/^#/ {print $$4}' $(METAL_TABLE) | sort -u > $(METAL_REPORTS)/named_nets.txt
	$(PYTHON) eco/metal/wires.py $(COMPACT_RESULTS)/compact.def $(METAL_RESULTS)/metal.def \
	    --named $(METAL_REPORTS)/named_nets.txt --held met5,via4 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

metal_wires: $(METAL_REPORTS)/wires.txt

# CHECKS
# The compact derivative's own checks on the ECO layout. The chains and the tree are the compact's,
# so the flush reads the compact's chain list. The spare check reads the change list as well: the
# cells it names must be on its nets, and every other spare still tied.
METAL_NETLIST := $(METAL_RESULTS)/metal.v
METAL_DEF := $(METAL_RESULTS)/metal.def

metal_spare_check:
	@test -f $(METAL_DEF) -a -f $(METAL_TABLE) || { echo "FAIL  metal_spare_check: no layout $(METAL_DEF) or change list"; exit 1; }
	$(PYTHON) scripts/check_spares.py --lef $(SC_LEF) --lef $(SRAM_LEF) --distance $(COMPACT_SPARE_DISTANCE) \
	    --chains $(COMPACT_REPORTS)/scan_chains.txt --used $(METAL_TABLE) $(METAL_DEF)

metal_scan_flush:
	@$(MAKE) --no-print-directory scan_flush CHECK_NETLIST=$(METAL_NETLIST) SCAN_CHAINS=$(COMPACT_REPORTS)/scan_chains.txt \
	    CHECKS=$(METAL)/checks

metal_reset_check_netlist:
	@$(MAKE) --no-print-directory reset_check_netlist RESET_NETLIST=$(METAL_NETLIST) CHECKS=$(METAL)/checks

metal_banned_cells: $(ECO_KIT)/kit.txt
	@test -f $(METAL)/synth/results/synth.v -a -f $(METAL_NETLIST) || { echo "FAIL  metal_banned_cells: no synthesized or finished netlist in $(METAL)"; exit 1; }
	@for netlist in $(METAL)/synth/results/synth.v $(METAL_NETLIST); do \
	    $(PYTHON) scripts/banned_cells.py check $(ECO_KIT)/banned_cells.txt $$netlist || exit 1; \
	done

metal_hold_share:
	@test -f $(METAL_DEF) || { echo "FAIL  metal_hold_share: no layout $(METAL_DEF)"; exit 1; }
	$(PYTHON) scripts/hold_share.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(METAL_DEF)

metal_clock_report: $(METAL_RESULTS)/metal.odb scripts/clock_report.tcl scripts/clock_report.py flow/scripts/clock_arrival.tcl
	@rm -f $(METAL_REPORTS)/metal_clocks.txt
	$(METAL_ECO_ENV) STAGE=metal DB_IN=$< $(LAYOUT) scripts/clock_report.tcl > $(METAL_LOGS)/clocks_metal.log 2>&1 \
	    || { tail -n 20 $(METAL_LOGS)/clocks_metal.log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(METAL_REPORTS)/metal_clocks.txt

# HAND-OFF VIEWS
METAL_VIEW_ARGS = VIEW_DB=$(METAL_RESULTS)/metal.odb VIEWS=$(METAL)/views VIEW_WORK=$(METAL)/view_runs \
    VIEW_RC_RULES=$(ECO_RULES) VIEW_SDC_func=$(COMPACT_SDC) SDC_FILES="$(COMPACT_SDC_FILES)"

metal_views metal_model_check metal_test_model_check: metal_%:
	@$(MAKE) --no-print-directory $* $(METAL_VIEW_ARGS)

# EQUIVALENCE
# The finished ECO netlist against the patched RTL, with scan_en held low and the scan outputs left
# out, as the flow's own check does.
metal_equiv: $(METAL_RESULTS)/metal.odb $(METAL_DESIGN)
	@$(MAKE) --no-print-directory equiv_netlist EQUIV_DIR=$(abspath $(shell realpath -m $(METAL)))/equiv \
	    EQUIV_RTL="$(METAL_RTL_FILES)" EQUIV_NETLIST=$(METAL_NETLIST) EQUIV_STAGES=$(COMPACT_RESULTS)/synth_stages \
	    EQUIV_LOG=$(METAL_LOGS)/equiv_reference.log

# THE ECO BENCH ON THE NETLIST
# Sign-off's gate-level runs take the design's bench only, so the ECO's bench also runs on the final
# netlist. The bench holds scan_en and test_mode low. It runs in the simulator alone, as the scan
# flush and the reset checks do: Verilator on the kit's zero-delay cell models lets a gated clock
# race its data (11 of 12 runs failed at the calibration outputs there, which pass in the simulator).
$(METAL)/gates/design.json: $(METAL)/bench.json $(METAL_NETLIST)
	@mkdir -p $(METAL)/gates
	$(PYTHON) -c "import json, sys; d = json.load(open('$(METAL)/bench.json')); \
	    d['files'] = ['$(METAL_NETLIST)']; json.dump(d, sys.stdout, indent=2)" > $@

metal_bench_netlist: $(METAL)/gates/design.json
	@rm -rf $(METAL)/gates/sim/results
	@$(MAKE) --no-print-directory test_simulator DESIGN_JSON=$< SIM_BUILD=$(METAL)/gates/sim
	@total=$$(ls $(METAL)/gates/sim/results/*.status | wc -l); pass=$$(grep -l '^PASS$$' $(METAL)/gates/sim/results/*.status | wc -l); \
	echo "$$pass passed, $$((total - pass)) failed on the ECO netlist"; test $$total -gt 0 && test $$pass -eq $$total

.PHONY: metal_spare_check metal_scan_flush metal_reset_check_netlist metal_banned_cells metal_hold_share metal_clock_report \
    metal_views metal_model_check metal_test_model_check metal_equiv metal_bench_netlist

# PICTURES
# The shapes that the fix changes on li1 to met4, bright over the dimmed layout, in the window of
# the three islands, the configuration registers and the input stage.
METAL_WINDOW := 1120,200,1720,620

$(METAL_REPORTS)/metal_change.png: $(METAL_RESULTS)/metal.gds $(COMPACT_RESULTS)/compact.gds eco/metal/change_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd before=$(COMPACT_RESULTS)/compact.gds -rd after=$(METAL_RESULTS)/metal.gds \
	    -rd top=$(TOP) -rd window=$(METAL_WINDOW) -rd image_file=$@ -r eco/metal/change_picture.py \
	    > $(METAL_LOGS)/picture_change.log 2>&1 || { tail -n 10 $(METAL_LOGS)/picture_change.log; exit 1; }
	@tail -n 1 $(METAL_LOGS)/picture_change.log

$(METAL_REPORTS)/metal.png: $(METAL_RESULTS)/metal.gds flow/scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$< -rd image_file=$@ -rd top=$(TOP) \
	    -r flow/scripts/gds_picture.py > $(METAL_LOGS)/picture_metal.log 2>&1 || { tail -n 10 $(METAL_LOGS)/picture_metal.log; exit 1; }

# THE ECO
# From the compact derivative's finished database: the patched RTL, its synthesis, the cone
# comparison, the change list, the edit and routing, the GDS, the wiring comparison and pictures.
metal: $(METAL_DESIGN) $(ECO_KIT)/kit.txt
	@$(METAL_FLOW) synth
	@$(MAKE) --no-print-directory $(METAL)/reports/cones.txt $(METAL_TABLE)
	@$(MAKE) --no-print-directory $(METAL_RESULTS)/metal.odb $(METAL_RESULTS)/metal.gds
	@$(MAKE) --no-print-directory $(METAL_REPORTS)/wires.txt $(METAL_REPORTS)/metal.png $(METAL_REPORTS)/metal_change.png
	@cat $(METAL_LIST) $(METAL_REPORTS)/metal_apply.txt

metal_results:
	@for file in metal.gds metal.def metal.odb metal.v change_list.tsv; do \
	    test -s $(METAL_RESULTS)/$$file || { echo "FAIL  no metal ECO output $(METAL_RESULTS)/$$file"; exit 1; }; \
	done
	@test -s $(METAL)/synth/results/synth.v || { echo "FAIL  no synthesis of the patched RTL"; exit 1; }
	@echo "metal ECO outputs present in $(METAL_RESULTS)"

.PHONY: metal metal_results

# CHECKS ON THEIR BAD INPUTS
# The wiring comparison must fail on a moved met5 shape and on a listed net left without a wire,
# and the apply step on a change list that names the wrong net at a pin.
test_metal_checks: test_address_log
	@for case in after_power_moved:'held layer met5 changed' after_unrouted:'a has 2 pins and no wire'; do \
	    name=$${case%%:*}; text=$${case#*:}; \
	    if $(PYTHON) eco/metal/wires.py tests/cases/wires/before.def tests/cases/wires/$$name.def \
	            --named tests/cases/wires/named.txt --held met5,via4 > $(METAL)/wires_$$name.txt 2>&1; then \
	        echo "FAIL  wires_$$name: passes"; exit 1; \
	    elif grep -q "$$text" $(METAL)/wires_$$name.txt; then echo "PASS  wires_$$name: $$text"; \
	    else echo "FAIL  wires_$$name: no '$$text'"; cat $(METAL)/wires_$$name.txt; exit 1; fi; \
	done
	@$(PYTHON) eco/metal/wires.py tests/cases/wires/before.def tests/cases/wires/after_good.def \
	    --named tests/cases/wires/named.txt --held met5,via4 > $(METAL)/wires_after_good.txt 2>&1 \
	    && echo "PASS  wires_after_good: passes" || { echo "FAIL  wires_after_good: a good change fails"; exit 1; }
	@mkdir -p $(METAL)/apply_case
	@if $(METAL_ECO_ENV) RESULTS=$(METAL)/apply_case REPORTS=$(METAL)/apply_case METAL_TABLE=tests/cases/metal_list_wrong_net.tsv \
	        STAGE=metal_apply DB_IN=$(COMPACT_RESULTS)/compact.odb DB_OUT=$(METAL)/apply_case/out.odb \
	        DEF_OUT=$(METAL)/apply_case/out.def NETLIST_OUT=$(METAL)/apply_case/out.v \
	        $(LAYOUT) eco/metal/apply.tcl > $(METAL)/apply_case/apply.log 2>&1; then \
	    echo "FAIL  metal_list_wrong_net: the apply step passes"; exit 1; \
	elif grep -q 'spare_33_nand_0/A is not on spare_33_hi' $(METAL)/apply_case/apply.log; then \
	    echo "PASS  metal_list_wrong_net: the apply step stops, $$(grep -o 'spare_33_nand_0/A is not on spare_33_hi' $(METAL)/apply_case/apply.log)"; \
	else echo "FAIL  metal_list_wrong_net: no stop at the wrong net"; tail -n 5 $(METAL)/apply_case/apply.log; exit 1; fi

.PHONY: test_metal_checks
