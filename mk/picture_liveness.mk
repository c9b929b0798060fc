# failed chunks at a slice border, and last lines with the next picture queued behind them
PICTURE_LIVENESS_DIR = $(BUILD)/picture_liveness
PICTURE_LIVENESS_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/link_driver.sv tb/register_driver.sv \
    tb/pixel_monitor.sv tb/tap_driver.sv tb/picture_liveness_tb.sv
PICTURE_LIVENESS_TIMEOUT = 300

.PHONY: picture-liveness

define picture_liveness_run
	@log=$(PICTURE_LIVENESS_DIR)/$(1).log; start=$$(date +%s); \
	timeout --kill-after=30 $(PICTURE_LIVENESS_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(PICTURE_LIVENESS_SOURCES) \
	    --top picture_liveness_tb $(2) > $$log 2>&1; echo $$? > $(PICTURE_LIVENESS_DIR)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(PICTURE_LIVENESS_DIR)/$(1).seconds
endef

# A run passes on exit status 0, its BENCH PASS line, a liveness line with every one of its pictures
# ended within the bound, and in the pairs run a pause line for each of its three pauses.
define picture_liveness_verdict
	@log=$(PICTURE_LIVENESS_DIR)/$(1).log; status=$$(cat $(PICTURE_LIVENESS_DIR)/$(1).status); \
	seconds=$$(cat $(PICTURE_LIVENESS_DIR)/$(1).seconds); \
	ended=$$(sed -n 's/^liveness: \([0-9]*\) of $(2) pictures ended within the bound on every stripe.*/\1/p' $$log); \
	share=$$(sed -n 's/^liveness: .* largest share of the bound \([0-9.]*\)$$/\1/p' $$log); \
	paused=$$(sed -n 's/^pauses: \([0-9]*\) of $(3) passed$$/\1/p' $$log); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$ended" = $(2) ] \
	    && { [ $(3) = 0 ] || [ "$$paused" = $(3) ]; }; then verdict=PASS; fi; \
	pauses=; if [ $(3) != 0 ]; then pauses=", pauses passed: $${paused:-none} of $(3)"; fi; \
	printf '%-4s  %-24s  exit %s, wall time %s s, pictures within the bound: %s of %s%s, largest share of the bound %s\n' \
	    $$verdict $(1) $$status $$seconds "$${ended:-none}" $(2) "$$pauses" "$${share:-none}" \
	    | tee -a $(PICTURE_LIVENESS_DIR)/summary.txt; \
	grep -h "^picture [0-9]*: \|^pause after" $$log || true; \
	grep -h "^error: \|^BENCH FAIL" $$log | head -4 || true
endef

# The runs go one at a time, each on one simulation thread.
picture-liveness:
	@rm -rf $(PICTURE_LIVENESS_DIR) && mkdir -p $(PICTURE_LIVENESS_DIR)
	$(call picture_liveness_run,border_slice_4,+test=border_failures +case=border_failures/slice_4)
	$(call picture_liveness_verdict,border_slice_4,2,0)
	$(call picture_liveness_run,border_slice_5,+test=border_failures +case=border_failures/slice_5)
	$(call picture_liveness_verdict,border_slice_5,2,0)
	$(call picture_liveness_run,border_slice_6,+test=border_failures +case=border_failures/slice_6)
	$(call picture_liveness_verdict,border_slice_6,2,0)
	$(call picture_liveness_run,last_lines,+test=last_lines)
	$(call picture_liveness_verdict,last_lines,6,3)
	@runs=$$(wc -l < $(PICTURE_LIVENESS_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(PICTURE_LIVENESS_DIR)/summary.txt); \
	echo "picture liveness: $$((runs - failed)) of $$runs runs pass"; test "$$runs" = 4 && test "$$failed" = 0
