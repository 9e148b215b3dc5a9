# RESET CROSSING CHECK
# A reset pin asserted between two clk_core edges must move nothing outside its own domain and no
# SRAM pin before the next edge. The bench places each reset in four scenarios, a to d, twice each.
# Release 1.5's RTL must pass. Release 1.4's RTL asserted the core and link resets at once, and
# must fail with changes in every scenario.
CROSSING_CHECK := $(CROSSING)/check
CROSSING_BENCH := tb/reset_crossing_tb.sv
CROSSING_TIMEOUT := 300

.PHONY: crossing_check test_crossing_check

crossing_check: crossing_rtl
	@mkdir -p $(CROSSING_CHECK)
	@echo "== crossing_check on $(CROSSING_RTL)"
	@timeout $(CROSSING_TIMEOUT) $(call check_sim,reset_crossing_tb,$(CELL_MODELS) $(CROSSING_RTL_FILES) $(CROSSING_BENCH)) \
	    > $(CROSSING_CHECK)/crossing.log 2>&1; status=$$?; \
	grep -E '^CROSSING (SCENARIO|SETUP|ERROR|FAIL)' $(CROSSING_CHECK)/crossing.log; \
	if [ $$status -eq 0 ] && grep -q '^CROSSING PASS$$' $(CROSSING_CHECK)/crossing.log \
	    && ! grep -q '^CROSSING FAIL' $(CROSSING_CHECK)/crossing.log; then \
	  echo "PASS  crossing_check, log $(CROSSING_CHECK)/crossing.log"; \
	else echo "FAIL  crossing_check: exit $$status, log $(CROSSING_CHECK)/crossing.log"; exit 1; fi

# The bench must end in CROSSING FAIL on release 1.4's RTL, with both resets of every scenario
# placed and at least one change in each.
test_crossing_check: metal_rtl
	@mkdir -p $(CROSSING_CHECK)
	@echo "== test_crossing_check on release 1.4's RTL in $(METAL_RTL), which must fail"
	@timeout $(CROSSING_TIMEOUT) $(call check_sim,reset_crossing_tb,$(CELL_MODELS) $(METAL_RTL_FILES) $(CROSSING_BENCH)) \
	    > $(CROSSING_CHECK)/metal.log 2>&1; status=$$?; \
	grep -E '^CROSSING (SCENARIO|SETUP|ERROR|FAIL|PASS)' $(CROSSING_CHECK)/metal.log; \
	failed=$$(awk '/^CROSSING SCENARIO [a-d]: [0-9]+ of [0-9]+ resets placed, [0-9]+ changes/ \
	    && $$4 == $$6 && $$9 > 0 { printf "%s ", substr($$3, 1, 1) }' $(CROSSING_CHECK)/metal.log); \
	echo "scenarios failed on release 1.4: $${failed:-none}"; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^CROSSING FAIL: [1-9][0-9]* changes$$' $(CROSSING_CHECK)/metal.log \
	    && [ "$$failed" = "a b c d " ]; then \
	  echo "PASS  test_crossing_check: the check fails release 1.4 in every scenario, log $(CROSSING_CHECK)/metal.log"; \
	else echo "FAIL  test_crossing_check: exit $$status, scenarios failed: $${failed:-none}, log $(CROSSING_CHECK)/metal.log"; exit 1; fi
