# Parameter sets taken by a waiting link_first, and STRAY, FRAMING and OVERRUN in STATUS at the next
# picture's start, in the runs of tb/picture_start_tb.sv over the parameter_copy and status_clear cases.
PICTURE_START_DIR = $(BUILD)/picture_start
PICTURE_START_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/link_driver.sv tb/register_driver.sv \
    tb/pixel_monitor.sv tb/tap_driver.sv tb/picture_start_tb.sv
PICTURE_START_TIMEOUT = 120

# each run with the number of trials that it must pass
PICTURE_START_RUNS = waiting_enable:1 waiting_written:1 queued:1 queued_apply:1 stray_clear:24 framing_clear:9 \
    overrun_clear:8

.PHONY: picture-start-checks

# A run passes on exit status 0, its BENCH PASS line and exactly its number of passing trial lines,
# with no failing one.
define picture_start_run
	@log=$(PICTURE_START_DIR)/$(1).log; start=$$(date +%s); \
	timeout --kill-after=30 $(PICTURE_START_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(PICTURE_START_SOURCES) \
	    --top picture_start_tb +test=$(1) > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	passed=$$(grep -c "^trial: .*: pass (" $$log); failed=$$(grep -c "^trial: .*: fail (" $$log); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$passed" = $(2) ] && [ "$$failed" = 0 ]; then \
	    verdict=PASS; fi; \
	printf '%-4s  %-16s  exit %s, wall time %s s, trials passing %s of %s, %s failing\n' \
	    $$verdict $(1) $$status $$seconds $$passed $(2) $$failed | tee -a $(PICTURE_START_DIR)/summary.txt; \
	grep -h -m 4 "^trial: .*: fail (" $$log || true; \
	grep -h -m 4 "^error: \|^BENCH FAIL" $$log || true

endef

# The runs go one at a time, each on one simulation thread.
picture-start-checks:
	@rm -rf $(PICTURE_START_DIR) && mkdir -p $(PICTURE_START_DIR)
	$(foreach run,$(PICTURE_START_RUNS),$(call picture_start_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))
	@runs=$$(wc -l < $(PICTURE_START_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(PICTURE_START_DIR)/summary.txt); \
	echo "picture start checks: $$((runs - failed)) of $$runs runs pass"; \
	test "$$failed" = 0 && test "$$runs" = $(words $(PICTURE_START_RUNS))
