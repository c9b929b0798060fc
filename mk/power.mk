# drop of the shift workload, by the project's own script, against sign-off's functional drop
SHIFT_IR_DIR = $(BUILD)/power
SHIFT_IR_DEF ?= $(LAYOUT_RESULTS)/6_final.def
SHIFT_IR_SIGNOFF ?= $(BUILD)/signoff/hawkfish_dsc
SHIFT_IR_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/hawkfish_dsc.limits.toml)
SHIFT_IR_RUN = FLOW_HOME=$(FLOW_HOME) SHIFT_IR_DEF=$(SHIFT_IR_DEF) SHIFT_IR_SPEF=$(SHIFT_IR_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
    SHIFT_IR_FUNC_REPORT=$(SHIFT_IR_SIGNOFF)/report.json openroad -exit -no_splash -threads 4 scripts/shift_ir_drop.tcl

.PHONY: shift-ir shift-ir-case

# each rail's currents, which the current density check reads
SHIFT_IR_CURRENTS = $(SHIFT_IR_DIR)/shift/VDD.current.csv $(SHIFT_IR_DIR)/shift/VSS.current.csv

$(SHIFT_IR_CURRENTS) &: $(SHIFT_IR_DEF) scripts/shift_ir_drop.tcl
	@$(MAKE) --no-print-directory shift-ir

shift-ir:
	@test -n "$(SHIFT_IR_LIMIT)" || { echo "no ir_drop_pct in the limits"; exit 1; }
	@mkdir -p $(SHIFT_IR_DIR)/shift
	@SHIFT_IR_LIMIT=$(SHIFT_IR_LIMIT) SHIFT_IR_WORK=$(SHIFT_IR_DIR)/shift $(SHIFT_IR_RUN) > $(SHIFT_IR_DIR)/shift/run.log 2>&1; \
	    status=$$?; grep -h "^SHIFT_IR" $(SHIFT_IR_DIR)/shift/run.log; \
	    grep -q "^SHIFT_IR PASS" $(SHIFT_IR_DIR)/shift/run.log && [ $$status -eq 0 ]

# The same layout and workload against a limit of 0.5%, which the drop exceeds: the script must fail.
shift-ir-case:
	@mkdir -p $(SHIFT_IR_DIR)/case
	@if SHIFT_IR_LIMIT=0.5 SHIFT_IR_WORK=$(SHIFT_IR_DIR)/case $(SHIFT_IR_RUN) > $(SHIFT_IR_DIR)/case/run.log 2>&1; \
	    then echo "the drop script passed a limit of 0.5%"; exit 1; fi
	@grep -q "^SHIFT_IR FAIL: VDD drop .* is over 0.50 %" $(SHIFT_IR_DIR)/case/run.log || \
	    { echo "the drop script failed for another reason:"; tail -3 $(SHIFT_IR_DIR)/case/run.log; exit 1; }
	@echo "the drop script refused the shift workload at a limit of 0.5%"
