# Two rows of the interface's requests that meet, a clearing write of IRQ_STATUS.OVERRUN and a
# CTRL.CLEAR, each swept over the cycles around an overrun of the overruns case with the probe of
# tb/overrun_register_probe.sv bound in. A run with the same-cycle outcomes inverted must fail.
REGISTER_ROWS_DIR = $(BUILD)/overrun_register_rows
REGISTER_ROWS_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/link_driver.sv tb/register_driver.sv \
    tb/pixel_monitor.sv tb/tap_driver.sv tb/overrun_register_probe.sv tb/overrun_register_rows_tb.sv
REGISTER_ROWS_TIMEOUT = 300
REGISTER_ROWS_PLANTED = IRQ_STATUS.OVERRUN reads 1 after a clearing write taken in the cycle of the set, expected 0
REGISTER_ROWS_PLANTED_CLEAR = OVERRUNS reads 0 after a CLEAR taken in the cycle of its increment, expected 1

.PHONY: overrun-register-rows

define register_rows_run
	@log=$(REGISTER_ROWS_DIR)/$(1).log; start=$$(date +%s); \
	timeout --kill-after=30 $(REGISTER_ROWS_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(REGISTER_ROWS_SOURCES) \
	    --top overrun_register_rows_tb $(2) > $$log 2>&1; echo $$? > $(REGISTER_ROWS_DIR)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(REGISTER_ROWS_DIR)/$(1).seconds
endef

# The sweep passes on exit status 0, its BENCH PASS line and a passing row line for the clearing
# write and for at least one CLEAR, with no failing row.
define register_rows_verdict
	@log=$(REGISTER_ROWS_DIR)/sweep.log; status=$$(cat $(REGISTER_ROWS_DIR)/sweep.status); \
	seconds=$$(cat $(REGISTER_ROWS_DIR)/sweep.seconds); \
	irq=$$(grep -c "^register row: OVERRUN written to IRQ_STATUS .*: pass (" $$log); \
	clear=$$(grep -c "^register row: CLEAR in the cycle .*: pass (" $$log); \
	failed=$$(grep -c "^register row: .*: fail (" $$log); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$irq" = 1 ] && [ "$$clear" -ge 1 ] && [ "$$failed" = 0 ]; then \
	    verdict=PASS; fi; \
	printf '%-4s  %-24s  exit %s, wall time %s s, rows passing: %s clearing write, %s CLEAR, %s failing\n' \
	    $$verdict sweep $$status $$seconds $$irq $$clear $$failed | tee -a $(REGISTER_ROWS_DIR)/summary.txt; \
	grep -h "^register row: \|^FIGURE register_row_passes" $$log || true; \
	grep -h "^error: \|^BENCH FAIL" $$log | head -4 || true
endef

# The planted case passes only when the run fails, by exit status or BENCH FAIL, on both inverted
# outcomes and on nothing else.
define register_rows_case_verdict
	@log=$(REGISTER_ROWS_DIR)/inverted_case.log; status=$$(cat $(REGISTER_ROWS_DIR)/inverted_case.status); \
	other=$$(grep "^error: " $$log | grep -v -c -e "$(REGISTER_ROWS_PLANTED)" -e "$(REGISTER_ROWS_PLANTED_CLEAR)"); \
	verdict=FAIL; \
	if { [ "$$status" != 0 ] || grep -q "^BENCH FAIL" $$log; } && grep -q "$(REGISTER_ROWS_PLANTED)" $$log \
	    && grep -q "$(REGISTER_ROWS_PLANTED_CLEAR)" $$log && [ "$$other" = 0 ]; then verdict=PASS; fi; \
	printf '%-4s  %-24s  planted inversion, expected: %s; %s\n' $$verdict inverted_case \
	    "$(REGISTER_ROWS_PLANTED)" "$(REGISTER_ROWS_PLANTED_CLEAR)" | tee -a $(REGISTER_ROWS_DIR)/summary.txt; \
	grep -h "^error: \|^BENCH FAIL" $$log | head -4 || true
endef

# The two runs go one at a time, each on one simulation thread.
overrun-register-rows:
	@rm -rf $(REGISTER_ROWS_DIR) && mkdir -p $(REGISTER_ROWS_DIR)
	$(call register_rows_run,sweep,)
	$(call register_rows_verdict)
	$(call register_rows_run,inverted_case,+invert_same_cycle)
	$(call register_rows_case_verdict)
	@runs=$$(wc -l < $(REGISTER_ROWS_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(REGISTER_ROWS_DIR)/summary.txt); \
	echo "overrun register rows: $$((runs - failed)) of $$runs runs pass"; test "$$failed" = 0
