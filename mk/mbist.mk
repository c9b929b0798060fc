# Memory BIST with a failing memory: bit 37 of the read data of line buffer 2 in slice 1 held at 0
# (tb/mbist_fault_tb.sv). MBIST_STAT must show slice 1 failing and its signature must differ from the
# fault-free one, while slices 0 and 2 pass with it, on the RTL and on the final netlist. The case runs
# the faulty memory against the fault-free expectation of the mbist run, which must fail on slice 1.
MBIST_DIR = $(BUILD)/mbist
MBIST_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
MBIST_BENCH = tb/link_driver.sv tb/register_driver.sv tb/pixel_monitor.sv tb/tap_driver.sv tb/hawkfish_dsc_tb.sv \
    tb/mbist_fault_tb.sv

.PHONY: mbist-fault mbist-fault-netlist mbist-fault-case

# A run passes only on its PASS line, since the simulator ends a failed bench with status 0; the
# BIST lines of each run are kept in its summary.
define mbist_run
	@mkdir -p $(MBIST_DIR)
	$(1) $(2) $(MBIST_BENCH) --top mbist_fault_tb $(3) > $(MBIST_DIR)/$(4).log 2>&1 || true
	@grep -h "^stuck\|^memory BIST\|^BENCH\|^error:" $(MBIST_DIR)/$(4).log | tee $(MBIST_DIR)/$(4).txt
endef

mbist-fault:
	$(call mbist_run,$(MBIST_FAULT_SIMULATE),$(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS),+test=mbist_fault,rtl)
	@grep -q "^BENCH PASS" $(MBIST_DIR)/rtl.log

mbist-fault-netlist:
	$(call mbist_run,$(MBIST_FAULT_NETLIST_SIMULATE),$(MBIST_NETLIST) $(CELL_MODELS) $(MACRO_MODELS),+test=mbist_fault,netlist)
	@grep -q "^BENCH PASS" $(MBIST_DIR)/netlist.log

mbist-fault-case:
	$(call mbist_run,$(MBIST_FAULT_SIMULATE),$(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS),+test=mbist,case)
	@if grep -q "^BENCH PASS" $(MBIST_DIR)/case.log; then echo "the mbist run passed a stuck memory bit"; exit 1; fi
	@grep -q "^error: .*slice 1 signature 0x[0-9a-f]*, expected" $(MBIST_DIR)/case.log || \
	    { echo "the mbist run failed, but not on slice 1's signature"; exit 1; }
	@echo "the mbist run failed the stuck bit on slice 1's signature"
