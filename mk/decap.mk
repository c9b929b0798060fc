DECAP_DIR = $(BUILD)/decap
DECAP_DEF ?= $(LAYOUT_RESULTS)/6_final.def
DECAP_CELL_NETLIST = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
DECAP_SETTINGS = $(shell sed -n 's/^export \(DECAP_[A-Z_]*\) *= *\([0-9.]*\) *$$/\1=\2/p' flow/config.mk)
DECAP_REPORT = $(DECAP_SETTINGS) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/decap_report.tcl

.PHONY: decap-capacitance decap-report decap-report-case

# ngspice takes an M line only with a model card, and the kit's MOS models are subcircuits, so the
# two decap cells are read out of the kit's cell netlist with each device turned into a subcircuit call.
decap-capacitance:
	@test -f $(DECAP_CELL_NETLIST) || { echo "no cell netlist at $(DECAP_CELL_NETLIST)"; exit 1; }
	@mkdir -p $(DECAP_DIR)/capacitance
	@cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit scripts/decap_capacitance.sp $(DECAP_DIR)/capacitance/
	@sed -n '/^\.SUBCKT sg13g2_decap_[48] /,/^\.ENDS/{s/^M/XM/;p}' $(DECAP_CELL_NETLIST) > $(DECAP_DIR)/capacitance/decap_cells.sp
	@cd $(DECAP_DIR)/capacitance && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > ngspice.log 2>&1; \
	    status=$$?; grep "^DECAP" ngspice.log; \
	    [ $$status -eq 0 ] && [ $$(grep -c "^DECAP sg13g2_decap_[48] [0-9.]* fF$$" ngspice.log) -eq 2 ]

decap-report:
	@test -n "$(DECAP_SETTINGS)" || { echo "no DECAP_ settings in flow/config.mk"; exit 1; }
	@mkdir -p $(DECAP_DIR)
	@DECAP_DEF=$(DECAP_DEF) $(DECAP_REPORT) > $(DECAP_DIR)/report.log 2>&1; \
	    status=$$?; grep -h "^decap" $(DECAP_DIR)/report.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^decap: total" $(DECAP_DIR)/report.log; then tail -1 $(DECAP_DIR)/report.log; exit 1; fi

# The case has the clock trunk, a clock multiplexer, a clock buffer and an SRAM, and no decap cells.
decap-report-case:
	@mkdir -p $(DECAP_DIR)/case
	@if DECAP_DEF=tests/cases/decap_missing.def $(DECAP_REPORT) > $(DECAP_DIR)/case/report.log 2>&1; then \
	    echo "the decap report passed a layout without decap cells"; exit 1; fi
	@grep -q "decap: no decap cells in tests/cases/decap_missing.def" $(DECAP_DIR)/case/report.log || \
	    { echo "the decap report failed for another reason:"; tail -3 $(DECAP_DIR)/case/report.log; exit 1; }
	@echo "the decap report refused the layout without decap cells"
