# A reset of one clock domain alone reaches the other domain only on that domain's own clock edge.
# Three runs sweep the fall of core_rst_n over the pixel clock cycle, with pix_ready high, with
# pix_ready held low and with the pixel clock stopped, and hold every pixel port to the rising
# pixel_clk edge. The fourth sweeps the fall of pixel_rst_n over the core clock cycle with
# tb/reset_crossing_check.sv bound to the output line reads and the FIFO write sides, and the fifth
# applies pixel_rst_n with the core clock stopped.
RESET_CROSSING_DIR = $(BUILD)/reset_crossing
RESET_CROSSING_SOURCES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/link_driver.sv tb/register_driver.sv \
    tb/pixel_monitor.sv tb/tap_driver.sv tb/reset_crossing_check.sv tb/reset_crossing_tb.sv
RESET_CROSSING_TIMEOUT = 240

.PHONY: reset-crossing

define reset_crossing_run
	@log=$(RESET_CROSSING_DIR)/$(1).log; start=$$(date +%s); \
	timeout --kill-after=30 $(RESET_CROSSING_TIMEOUT) $(INDEX_CHECK_SIMULATE) $(RESET_CROSSING_SOURCES) \
	    --top reset_crossing_tb +test=$(1) > $$log 2>&1; echo $$? > $(RESET_CROSSING_DIR)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(RESET_CROSSING_DIR)/$(1).seconds
endef

# A run passes on exit status 0, its BENCH PASS line, its passing result line and its figure, with
# no message from the bound checker.
define reset_crossing_verdict
	@log=$(RESET_CROSSING_DIR)/$(1).log; status=$$(cat $(RESET_CROSSING_DIR)/$(1).status); \
	seconds=$$(cat $(RESET_CROSSING_DIR)/$(1).seconds); \
	result=$$(grep -c "^reset crossing run $(1): pass (" $$log); \
	fired=$$(grep -c "^reset crossing check:" $$log); \
	figure=$$(sed -n 's/^FIGURE $(2) \([0-9]*\)$$/\1/p' $$log | tail -1); \
	verdict=FAIL; \
	if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && [ "$$result" = 1 ] && [ "$$fired" = 0 ] && [ -n "$$figure" ]; then \
	    verdict=PASS; fi; \
	printf '%-4s  %-25s  exit %s, wall time %s s, %s checker messages, %s %s\n' \
	    $$verdict $(1) $$status $$seconds $$fired $(2) "$${figure:-unseen}" | tee -a $(RESET_CROSSING_DIR)/summary.txt; \
	grep -h "^reset crossing run " $$log || true; \
	grep -h "^error: \|^reset crossing check:\|^BENCH FAIL" $$log | head -4 || true
endef

# The runs go one at a time, each on one simulation thread.
reset-crossing:
	@rm -rf $(RESET_CROSSING_DIR) && mkdir -p $(RESET_CROSSING_DIR)
	$(call reset_crossing_run,core_reset_flowing)
	$(call reset_crossing_verdict,core_reset_flowing,core_reset_stop_pixel_cycles)
	$(call reset_crossing_run,core_reset_held)
	$(call reset_crossing_verdict,core_reset_held,core_reset_stop_pixel_cycles)
	$(call reset_crossing_run,core_reset_clock_stopped)
	$(call reset_crossing_verdict,core_reset_clock_stopped,core_reset_stop_pixel_cycles)
	$(call reset_crossing_run,pixel_reset)
	$(call reset_crossing_verdict,pixel_reset,pixel_reset_write_stop_core_cycles)
	$(call reset_crossing_run,pixel_reset_clock_stopped)
	$(call reset_crossing_verdict,pixel_reset_clock_stopped,pixel_reset_write_stop_core_cycles)
	@runs=$$(wc -l < $(RESET_CROSSING_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(RESET_CROSSING_DIR)/summary.txt); \
	echo "reset crossing: $$((runs - failed)) of $$runs runs pass"; test "$$runs" = 5 && test "$$failed" = 0
