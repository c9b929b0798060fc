# current density of the supply grid, for the functional workload (sign-off's currents) and for
# the shift workload (the shift drop script's currents)
DENSITY_DIR = $(BUILD)/density
DENSITY_DEF ?= $(ECO_RESULTS)/6_final.def
DENSITY_SIGNOFF ?= $(BUILD)/signoff/hawkfish_dsc
DENSITY_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# the specification's drop requirement holds at 1.25 times the heavier load, and so does this check
DENSITY_LOAD = 1.25
DENSITY_RUN = FLOW_HOME=$(FLOW_HOME) DENSITY_DEF=$(DENSITY_DEF) DENSITY_LOAD=$(DENSITY_LOAD) \
    openroad -exit -no_splash -threads 1 scripts/current_density.tcl

# workload, folder of the currents, limits file, log
define density_check
DENSITY_WORKLOAD=$(1) DENSITY_CURRENTS=$(2) DENSITY_LIMITS=$(3) $(DENSITY_RUN) > $(4) 2>&1
endef

.PHONY: current-density current-density-case

# Both workloads run side by side, one thread each, and both logs are written before the verdict.
current-density: $(SHIFT_IR_CURRENTS)
	@test -f $(DENSITY_SIGNOFF)/ir/VDD.current.csv || { echo "no sign-off currents in $(DENSITY_SIGNOFF)/ir"; exit 1; }
	@mkdir -p $(DENSITY_DIR)/functional $(DENSITY_DIR)/shift
	@$(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_TECH_LEF),$(DENSITY_DIR)/functional/density.log) & \
	    functional=$$!; \
	    $(call density_check,shift,$(SHIFT_IR_DIR)/shift,$(DENSITY_TECH_LEF),$(DENSITY_DIR)/shift/density.log) & \
	    shift=$$!; \
	    wait $$functional; functional_status=$$?; wait $$shift; shift_status=$$?; \
	    for workload in functional shift; do grep -h "^DENSITY" $(DENSITY_DIR)/$$workload/density.log; done; \
	    [ $$functional_status -eq 0 ] && [ $$shift_status -eq 0 ] && \
	    grep -q "^DENSITY PASS" $(DENSITY_DIR)/functional/density.log && grep -q "^DENSITY PASS" $(DENSITY_DIR)/shift/density.log

# The functional currents against a copy of the technology LEF whose TopVia1 limit is nine tenths of
# the worst TopVia1 array's current per cut: the check must fail on TopVia1 arrays.
current-density-case:
	@test -f $(DENSITY_SIGNOFF)/ir/VDD.current.csv || { echo "no sign-off currents in $(DENSITY_SIGNOFF)/ir"; exit 1; }
	@mkdir -p $(DENSITY_DIR)/case
	@$(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_TECH_LEF),$(DENSITY_DIR)/case/reference.log) || true
	@worst=$$(sed -n 's|^DENSITY V[DS][DS] TopVia1 worst: .* cuts at .*, \([0-9.]*\) mA/cut,.*|\1|p' $(DENSITY_DIR)/case/reference.log | \
	    sort -g | tail -1); \
	    test -n "$$worst" || { echo "the reference run gave no TopVia1 figure:"; tail -3 $(DENSITY_DIR)/case/reference.log; exit 1; }; \
	    tight=$$(awk -v worst=$$worst 'BEGIN { printf "%.4f", 0.9 * worst }'); \
	    awk -v tight=$$tight '$$1 == "LAYER" && NF == 2 { inside = $$2 == "TopVia1" } \
	        inside && $$1 == "DCCURRENTDENSITY" { sub(/AVERAGE +[0-9.]+/, "AVERAGE " tight) } { print }' \
	        $(DENSITY_TECH_LEF) > $(DENSITY_DIR)/case/limits.lef; \
	    [ $$(diff $(DENSITY_TECH_LEF) $(DENSITY_DIR)/case/limits.lef | grep -c "^>") -eq 1 ] || \
	        { echo "the copy of the limits does not differ in exactly one line"; exit 1; }; \
	    echo "TopVia1 limited to $$tight mA/cut, nine tenths of the worst array's $$worst mA/cut"
	@if $(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_DIR)/case/limits.lef,$(DENSITY_DIR)/case/density.log); \
	    then echo "the density check passed a TopVia1 limit below the worst array"; exit 1; fi
	@grep -q "^DENSITY limits from limits.lef: .*TopVia1 0\.[0-9]* mA/cut" $(DENSITY_DIR)/case/density.log && \
	    grep -q "^DENSITY OVER V[DS][DS] TopVia1 " $(DENSITY_DIR)/case/density.log && \
	    grep -q "^DENSITY FAIL: .* over their limit (.*V[DS][DS] TopVia1 [0-9]" $(DENSITY_DIR)/case/density.log || \
	    { echo "the density check failed for another reason:"; grep "^DENSITY FAIL" $(DENSITY_DIR)/case/density.log; exit 1; }
	@grep -h "^DENSITY OVER V[DS][DS] TopVia1 \|^DENSITY FAIL" $(DENSITY_DIR)/case/density.log
	@echo "the density check refused the TopVia1 arrays over the tightened limit"
