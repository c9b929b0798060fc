# One lone picture a run, with the link never held by the source and pix_ready always high.
FULL_RATE_DIR = $(BUILD)/full_rate
FULL_RATE_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/link_driver.sv tb/register_driver.sv \
    tb/pixel_monitor.sv tb/tap_driver.sv tb/full_rate_tb.sv
FULL_RATE_CASES = full_rate_one_line full_rate_lines full_rate_slice_1 full_rate_slice_2 full_rate_slice_4 \
    full_rate_slice_8
FULL_RATE_SLICES = 3
FULL_RATE_TIMEOUT = 300

.PHONY: full-rate

# A run passes on exit status 0, its BENCH PASS line, and a passing line for the last lines of every
# stripe and for the decode figure of every slice decoder.
define full_rate_run
	@log=$(FULL_RATE_DIR)/$(1).log; start=$$(date +%s); \
	timeout --kill-after=30 $(FULL_RATE_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(FULL_RATE_SOURCES) \
	    --top full_rate_tb +case=$(1) > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	stripes=$$(grep -c "^last lines: stripe .*: pass$$" $$log); \
	slices=$$(grep -c "^decode rate: slice .*: pass$$" $$log); \
	idle=$$(sed -n 's/^FIGURE last_lines_idle_cycles \([0-9]*\)$$/\1/p' $$log); \
	gap=$$(sed -n 's/^FIGURE last_lines_gap_cycles \([0-9]*\)$$/\1/p' $$log); \
	rates=$$(sed -n 's/^FIGURE slice_[0-9]*_pixels_per_kcycle \([0-9]*\)$$/\1/p' $$log | paste -sd ' '); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$stripes" = $(FULL_RATE_SLICES) ] \
	    && [ "$$slices" = $(FULL_RATE_SLICES) ]; then verdict=PASS; fi; \
	printf '%-4s  %-20s  exit %s, %s s, last lines: %s idle cycles inside a line, largest line-end gap %s; pixels per 1000 decode cycles: %s\n' \
	    $$verdict $(1) $$status $$seconds "$${idle:-unseen}" "$${gap:--}" "$${rates:-unseen}" | tee -a $(FULL_RATE_DIR)/summary.txt; \
	grep -h -m 4 "^error: \|^BENCH FAIL" $$log || true

endef

# The runs go one at a time, each on one simulation thread.
full-rate:
	@rm -rf $(FULL_RATE_DIR) && mkdir -p $(FULL_RATE_DIR)
	$(foreach case,$(FULL_RATE_CASES),$(call full_rate_run,$(case)))
	@runs=$$(wc -l < $(FULL_RATE_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(FULL_RATE_DIR)/summary.txt); \
	echo "full rate: $$((runs - failed)) of $$runs runs pass"; test "$$failed" = 0 && test "$$runs" = $(words $(FULL_RATE_CASES))
