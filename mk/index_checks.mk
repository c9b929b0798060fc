include tools/index_checks.mk

# Synthesis warns that two reads may pass the end of their range, the bit that signed_field selects
# in slice_entropy and the queue entry at queue_head in slice_reconstruct. Their assertions are bound
# in from files of their own, so the bench that sign-off runs stays as it is.
INDEX_DIR = $(BUILD)/index_checks
INDEX_CHECKS = tb/entropy_index_check.sv tb/reconstruct_index_check.sv
INDEX_BENCH = tb/link_driver.sv tb/register_driver.sv tb/pixel_monitor.sv tb/tap_driver.sv tb/hawkfish_dsc_tb.sv
INDEX_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(INDEX_BENCH) $(INDEX_CHECKS)
INDEX_UNIT_SOURCES = rtl/slice_entropy.sv rtl/slice_rate_control.sv rtl/slice_history.sv rtl/slice_reconstruct.sv \
    tb/entropy_random_tb.sv $(INDEX_CHECKS)
INDEX_TIMEOUT = 900

# Every run of the sign-off list, read from design.json with each space as '~', then the runs with
# damaged chunks that carry no link_error and with random chunks.
INDEX_SIGNOFF_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") \
    for p in json.load(open("design.json"))["bench"]["plusargs"]))')
INDEX_OWN_RUNS = +test=unflagged_errors +test=unflagged_errors~+seed=12 +test=random_chunks~+seed=11
INDEX_UNIT_RUN = +seed=21

index_run_name = $(patsubst +test=%,%,$(firstword $(1)))$(patsubst +seed=%,_seed%,$(filter +seed=%,$(1)))

.PHONY: index-checks index-checks-case

# A run passes on exit status 0, its BENCH PASS line, no index check message and at least one use
# of each index. The largest size and queue_head of the run are kept with its result.
define index_verdict
	@log=$(INDEX_DIR)/runs/$(1).log; status=$$(cat $(INDEX_DIR)/runs/$(1).status); \
	fired=$$(grep -c "index check:" $$log); \
	size=$$(sed -n 's/^index use: .* largest size \([0-9]*\),.*/\1/p' $$log | sort -n | tail -1); \
	head=$$(sed -n 's/^index use: .* largest queue_head \([0-9]*\) .*/\1/p' $$log | sort -n | tail -1); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$fired" = 0 ] && [ -n "$$size" ] && [ -n "$$head" ]; then \
	    verdict=PASS; fi; \
	printf '%-4s  %-24s  exit %s, %s index check messages, largest size %s, largest queue_head %s\n' \
	    $$verdict $(1) $$status $$fired "$${size:-unseen}" "$${head:-unseen}" | tee -a $(INDEX_DIR)/runs/summary.txt; \
	grep -h "^error: \|index check:" $$log | head -4 || true
endef

define index_bench_run
	@timeout $(INDEX_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(if $(filter +test=resets,$(2)),$(INDEX_CHECK_RANDOM_START)) \
	    $(INDEX_SOURCES) --top hawkfish_dsc_tb $(2) > $(INDEX_DIR)/runs/$(1).log 2>&1; echo $$? > $(INDEX_DIR)/runs/$(1).status
	$(call index_verdict,$(1))

endef

# The runs go one at a time, each on one simulation thread.
index-checks:
	@rm -rf $(INDEX_DIR)/runs && mkdir -p $(INDEX_DIR)/runs
	@test -n "$(INDEX_SIGNOFF_RUNS)" || { echo "no bench runs read from design.json"; exit 1; }
	$(foreach run,$(INDEX_SIGNOFF_RUNS) $(INDEX_OWN_RUNS),$(call index_bench_run,$(call index_run_name,$(subst ~, ,$(run))),$(subst ~, ,$(run))))
	@timeout $(INDEX_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(INDEX_UNIT_SOURCES) --top entropy_random_tb $(INDEX_UNIT_RUN) \
	    > $(INDEX_DIR)/runs/entropy_random.log 2>&1; echo $$? > $(INDEX_DIR)/runs/entropy_random.status
	$(call index_verdict,entropy_random)
	@runs=$$(wc -l < $(INDEX_DIR)/runs/summary.txt); failed=$$(grep -c "^FAIL" $(INDEX_DIR)/runs/summary.txt); \
	echo "index checks: $$((runs - failed)) of $$runs runs pass"; test "$$failed" = 0

# Slice 1's substream 2 is given size 12 and slice 2's queue_head 7 in the flat_busy run
# (tb/index_check_case_tb.sv). The run must end with exactly these two assertions failing.
index-checks-case:
	@rm -rf $(INDEX_DIR)/case && mkdir -p $(INDEX_DIR)/case
	@timeout $(INDEX_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(INDEX_SOURCES) tb/index_check_case_tb.sv \
	    --top index_check_case_tb +test=flat_busy > $(INDEX_DIR)/case/case.log 2>&1; echo $$? > $(INDEX_DIR)/case/case.status
	@grep -h "index check:" $(INDEX_DIR)/case/case.log | sed 's/^.*index check: /index check: /' | sort -u; true
	@if [ "$$(cat $(INDEX_DIR)/case/case.status)" = 0 ]; then echo "the simulator passed the forced indices"; exit 1; fi
	@grep -q "index check: .*gen_slice\[1\]\.u_slice\.u_entropy\..*size 12 in substream 2 is past 11" $(INDEX_DIR)/case/case.log || \
	    { echo "the size assertion of slice 1 did not fire"; exit 1; }
	@grep -q "index check: .*gen_slice\[2\]\.u_slice\.u_reconstruct\..*queue_head 7 is past the queue's last entry 6" \
	    $(INDEX_DIR)/case/case.log || { echo "the queue_head assertion of slice 2 did not fire"; exit 1; }
	@if grep "index check:" $(INDEX_DIR)/case/case.log | grep -v "gen_slice\[1\]\.u_slice\.u_entropy\|gen_slice\[2\]\.u_slice\.u_reconstruct" | grep -q .; then \
	    echo "an index assertion fired where nothing was forced"; exit 1; fi
	@echo "both index assertions fired on the forced size and queue_head"
