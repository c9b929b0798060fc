# Runs with slice overruns beyond the sign-off list: the random chunks of every seed in
# tests/cases/random_chunks, and the sign-off runs that hold the overrun cases, each with the latency
# check of tb/overrun_latency_check.sv bound in. Two planted faults must fail their checks.
OVERRUN_DIR = $(BUILD)/overrun_checks
OVERRUN_BENCH = tb/link_driver.sv tb/register_driver.sv tb/pixel_monitor.sv tb/tap_driver.sv tb/hawkfish_dsc_tb.sv
OVERRUN_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(OVERRUN_BENCH) tb/overrun_latency_check.sv
OVERRUN_TIMEOUT = 900

# run plusargs with each space as '~'
OVERRUN_SEEDS = $(patsubst tests/cases/random_chunks/seed_%,%,$(wildcard tests/cases/random_chunks/seed_*))
OVERRUN_RUNS = $(foreach seed,$(sort $(OVERRUN_SEEDS)),+test=random_chunks~+seed=$(seed)) \
    +test=chunk_errors +test=chunk_errors~+seed=2 +test=framing~+seed=3 +test=resets

overrun_run_name = $(patsubst +test=%,%,$(firstword $(1)))$(patsubst +seed=%,_seed%,$(filter +seed=%,$(1)))

.PHONY: overrun-checks

# A run passes on exit status 0, its BENCH PASS line, no overrun check message and at least one
# overrun measured. The liveness share and the largest overrun latency are kept with its result.
define overrun_verdict
	@log=$(OVERRUN_DIR)/$(1).log; status=$$(cat $(OVERRUN_DIR)/$(1).status); \
	fired=$$(grep -c "overrun check:" $$log); \
	latency=$$(sed -n 's/^FIGURE overrun_latency_cycles \([0-9]*\)$$/\1/p' $$log | tail -1); \
	share=$$(sed -n 's/^FIGURE liveness_bound_permille \([0-9]*\)$$/\1/p' $$log | tail -1); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$fired" = 0 ] && [ -n "$$latency" ] && [ -n "$$share" ]; then \
	    verdict=PASS; fi; \
	printf '%-4s  %-24s  exit %s, %s overrun check messages, overrun latency %s cycles, liveness %s per mille of the bound\n' \
	    $$verdict $(1) $$status $$fired "$${latency:-unseen}" "$${share:-unseen}" | tee -a $(OVERRUN_DIR)/summary.txt; \
	grep -h "^error: \|overrun check:\|^BENCH FAIL" $$log | head -4 || true
endef

define overrun_run
	@timeout $(OVERRUN_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(if $(filter +test=resets,$(2)),$(INDEX_CHECK_RANDOM_START)) \
	    $(OVERRUN_SOURCES) --top hawkfish_dsc_tb $(2) > $(OVERRUN_DIR)/$(1).log 2>&1; echo $$? > $(OVERRUN_DIR)/$(1).status
	$(call overrun_verdict,$(1))

endef

# A planted case passes only when the run fails, by exit status or BENCH FAIL, and the log names the
# expected check.
define overrun_case
	@timeout $(OVERRUN_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(OVERRUN_SOURCES) tb/$(1)_tb.sv --top $(1)_tb $(2) \
	    > $(OVERRUN_DIR)/$(1).log 2>&1; echo $$? > $(OVERRUN_DIR)/$(1).status
	@log=$(OVERRUN_DIR)/$(1).log; status=$$(cat $(OVERRUN_DIR)/$(1).status); verdict=FAIL; \
	if { [ "$$status" != 0 ] || grep -q "^BENCH FAIL" $$log; } && grep -q "$(3)" $$log; then verdict=PASS; fi; \
	printf '%-4s  %-24s  planted fault, expected: %s\n' $$verdict $(1) "$(3)" | tee -a $(OVERRUN_DIR)/summary.txt; \
	grep -h "$(3)" $$log | head -2 || true

endef

# The runs go one at a time, each on one simulation thread.
overrun-checks:
	@rm -rf $(OVERRUN_DIR) && mkdir -p $(OVERRUN_DIR)
	@test -n "$(OVERRUN_SEEDS)" || { echo "no random chunk cases in tests/cases/random_chunks"; exit 1; }
	$(foreach run,$(OVERRUN_RUNS),$(call overrun_run,$(call overrun_run_name,$(subst ~, ,$(run))),$(subst ~, ,$(run))))
	$(call overrun_case,liveness_case,+test=flat_busy,liveness: stripe 1 has not ended picture 0)
	$(call overrun_case,overrun_latency_case,+test=chunk_errors,overrun check: .* cycles after the parse.*past 64)
	@runs=$$(wc -l < $(OVERRUN_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(OVERRUN_DIR)/summary.txt); \
	echo "overrun checks: $$((runs - failed)) of $$runs runs pass"; test "$$failed" = 0

# Sign-off's twelve bench runs, whose chunk_errors runs hold the directed overrun cases, and the
# random chunks of seed 11, which stalled release 1.0.1, on the final routed netlist (sign-off's own
# gate-level runs take the synthesized netlist). The latency check binds into RTL modules that the
# flat netlist does not keep, so these runs go without it. The liveness assertion sits at the
# bench's ports and stays in. The resets run starts from the simulator's own start state, not from
# the random one that sign-off's run asks of its simulator.
OVERRUN_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
OVERRUN_NETLIST_DIR = $(BUILD)/overrun_netlist
OVERRUN_NETLIST_SOURCES = $(OVERRUN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(OVERRUN_BENCH)
OVERRUN_NETLIST_RUNS = +test=workload +test=flat_busy +test=flat_busy~+seed=1 +test=chunk_errors +test=chunk_errors~+seed=2 \
    +test=framing~+seed=3 +test=formats~+seed=4 +test=history~+seed=5 +test=resets +test=registers +test=mbist \
    +test=test_mode +test=random_chunks~+seed=11
OVERRUN_NETLIST_TIMEOUT = 900

# A run passes on exit status 0 and its BENCH PASS line. A timeout or a crash leaves a nonzero status.
define overrun_netlist_run
	@log=$(OVERRUN_NETLIST_DIR)/$(1).log; start=$$(date +%s); \
	timeout --kill-after=60 $(OVERRUN_NETLIST_TIMEOUT) $(OVERRUN_NETLIST_SIMULATE) $(OVERRUN_NETLIST_SOURCES) \
	    --top hawkfish_dsc_tb $(2) > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	share=$$(sed -n 's/^FIGURE liveness_bound_permille \([0-9]*\)$$/\1/p' $$log | tail -1); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log; then verdict=PASS; fi; \
	printf '%-4s  %-24s  exit %s, wall time %s s, liveness %s per mille of the bound\n' \
	    $$verdict $(1) $$status $$seconds "$${share:-unseen}" | tee -a $(OVERRUN_NETLIST_DIR)/summary.txt; \
	grep -h "^error: \|^BENCH FAIL" $$log | head -4 || true

endef

.PHONY: bench-netlist

# The runs go one at a time.
bench-netlist:
	@rm -rf $(OVERRUN_NETLIST_DIR) && mkdir -p $(OVERRUN_NETLIST_DIR)
	@test -f $(OVERRUN_NETLIST) || { echo "no netlist at $(OVERRUN_NETLIST)"; exit 1; }
	$(foreach run,$(OVERRUN_NETLIST_RUNS),$(call overrun_netlist_run,$(call overrun_run_name,$(subst ~, ,$(run))),$(subst ~, ,$(run))))
	@runs=$$(wc -l < $(OVERRUN_NETLIST_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(OVERRUN_NETLIST_DIR)/summary.txt); \
	echo "bench runs on the final netlist: $$((runs - failed)) of $$runs pass"; test "$$failed" = 0
