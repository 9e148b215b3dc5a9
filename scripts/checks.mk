include tools/checks.mk

CHECKS := build/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v tb/models/$(SRAM).v
LIB_TYPICAL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CHECK_TIMEOUT := 900

# The netlist of the latest stage that wrote one, unless given.
CHECK_NETLIST ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(RESULTS)/$(stage).v)))
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
RESET_NETLIST ?= $(CHECK_NETLIST)

.PHONY: scan_flush reset_check reset_check_netlist banned_list banned_cells test_own_checks

# A run passes on exit 0 with its closing line in the log and no failure line.
# $(call judge,LOG,CLOSING LINE,FAILURE PREFIX)
define judge
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^$(2)$$' $(1) && ! grep -q '$(3)' $(1); then result=PASS; else result=FAIL; fi; \
grep -E '$(3)|PASS' $(1) | grep -v '^$(2)$$'; \
echo "$$result  $@ in $$seconds s, log $(1)"; test $$result = PASS
endef

# SCAN FLUSH
scan_flush:
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL  scan_flush: no netlist (CHECK_NETLIST='$(CHECK_NETLIST)')"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "FAIL  scan_flush: no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "== scan_flush on $(CHECK_NETLIST)"
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(call check_sim,scan_flush_tb,$(CELL_MODELS) $(CHECK_NETLIST) tb/scan_flush_tb.sv +chains=$(SCAN_CHAINS)) \
	    > $(CHECKS)/scan_flush.log 2>&1; \
	$(call judge,$(CHECKS)/scan_flush.log,SCAN FLUSH PASS,SCAN FAIL)

# RESET CHECK
reset_check:
	@mkdir -p $(CHECKS)
	@echo "== reset_check on the RTL"
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(call check_sim,reset_check_tb,$(CELL_MODELS) $(RTL_FILES) tb/reset_check_tb.sv) \
	    > $(CHECKS)/reset_check.log 2>&1; \
	$(call judge,$(CHECKS)/reset_check.log,RESET CHECK PASS,RESET FAIL)

reset_check_netlist:
	@test -f "$(RESET_NETLIST)" || { echo "FAIL  reset_check_netlist: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "== reset_check on $(RESET_NETLIST)"
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(call check_sim,reset_check_tb,$(CELL_MODELS) $(RESET_NETLIST) tb/reset_check_tb.sv) \
	    > $(CHECKS)/reset_check_netlist.log 2>&1; \
	$(call judge,$(CHECKS)/reset_check_netlist.log,RESET CHECK PASS,RESET FAIL)

# BANNED CELLS
# eco/banned_cells.txt is generated and committed. banned_cells fails when it no longer matches the
# Liberty, and when the netlist holds a cell that it lists.
banned_list:
	$(PYTHON) scripts/banned_cells.py list $(LIB_TYPICAL) eco/banned_cells.txt

banned_cells:
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL  banned_cells: no netlist (CHECK_NETLIST='$(CHECK_NETLIST)')"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/banned_cells.py list $(LIB_TYPICAL) $(CHECKS)/banned_cells.txt > /dev/null
	@cmp -s $(CHECKS)/banned_cells.txt eco/banned_cells.txt || { echo "FAIL  eco/banned_cells.txt differs from the Liberty, run make banned_list"; exit 1; }
	$(PYTHON) scripts/banned_cells.py check eco/banned_cells.txt $(CHECK_NETLIST)

# OWN CHECKS ON THEIR BAD INPUTS
# Each check must fail on its bad input and print the fault. The banned-cell check must also pass
# a clean netlist.
# $(call expect,NAME,COMMAND,TEXT): COMMAND fails and prints TEXT
define expect
@$(2) > $(CHECKS)/cases/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(CHECKS)/cases/$(1).log; then echo "PASS  $(1): exit $$status, '$(3)' found"; \
	else echo "FAIL  $(1): exit $$status, no '$(3)' in $(CHECKS)/cases/$(1).log"; echo fail >> $(CHECKS)/cases/failures; fi; \
	echo $(1) >> $(CHECKS)/cases/runs
endef

test_own_checks:
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL  test_own_checks: no netlist (CHECK_NETLIST='$(CHECK_NETLIST)')"; exit 1; }
	@rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases
	@touch $(CHECKS)/cases/failures $(CHECKS)/cases/runs
	@$(PYTHON) tests/cases/scan_link_bypass.py $(CHECK_NETLIST) $(CHECKS)/cases/scan_link_bypass.v
	$(call expect,scan_link_bypass,timeout $(CHECK_TIMEOUT) $(call check_sim,scan_flush_tb,$(CELL_MODELS) \
	    $(CHECKS)/cases/scan_link_bypass.v tb/scan_flush_tb.sv +chains=$(SCAN_CHAINS)),SCAN FAIL chain 3: length)
	@$(PYTHON) tests/cases/reset_removed.py rtl/lpe_pack.sv $(CHECKS)/cases/lpe_pack.sv
	$(call expect,reset_removed,timeout $(CHECK_TIMEOUT) $(call check_sim,reset_check_tb,$(CELL_MODELS) \
	    $(filter-out rtl/lpe_pack.sv,$(RTL_FILES)) $(CHECKS)/cases/lpe_pack.sv tb/reset_check_tb.sv),prof_valid unknown)
	$(call expect,banned_cell,$(PYTHON) scripts/banned_cells.py check eco/banned_cells.txt tests/cases/banned_cell.v,mux4_1)
	@$(PYTHON) scripts/banned_cells.py check eco/banned_cells.txt tests/cases/allowed_cells.v > $(CHECKS)/cases/allowed_cells.log 2>&1 \
	    && echo "PASS  allowed_cells: exit 0" || { echo "FAIL  allowed_cells: a clean netlist failed"; echo fail >> $(CHECKS)/cases/failures; }
	@echo allowed_cells >> $(CHECKS)/cases/runs
	@runs=$$(wc -l < $(CHECKS)/cases/runs); failed=$$(wc -l < $(CHECKS)/cases/failures); \
	echo "$$((runs - failed)) passed, $$failed failed"; test $$failed -eq 0

