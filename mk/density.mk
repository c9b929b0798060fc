# current density of the supply grid, for the functional workload (sign-off's currents) and for
# the shift workload (the shift drop script's currents)
DENSITY_DIR = $(BUILD)/density
DENSITY_DEF ?= $(LAYOUT_RESULTS)/6_final.def
DENSITY_SIGNOFF ?= $(BUILD)/signoff/hawkfish_dsc
DENSITY_SHIFT = $(patsubst %/,%,$(dir $(firstword $(SHIFT_IR_CURRENTS))))
DENSITY_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# the specification's drop requirement holds at 1.25 times the heavier load, and so does this check
DENSITY_LOAD = 1.25
DENSITY_RUN = FLOW_HOME=$(FLOW_HOME) DENSITY_DEF=$(DENSITY_DEF) DENSITY_LOAD=$(DENSITY_LOAD) \
    openroad -exit -no_splash -threads 1 scripts/current_density.tcl
DENSITY_BALANCE_RUN = FLOW_HOME=$(FLOW_HOME) DENSITY_DEF=$(DENSITY_DEF) \
    openroad -python -exit -threads 1 scripts/current_density_balance.py
# The shift loads must be the ones that the shift drop script gave its solver, so they come from the
# same layout, corner and parasitics.
DENSITY_SHIFT_LOADS_RUN = FLOW_HOME=$(FLOW_HOME) DENSITY_DEF=$(DENSITY_DEF) \
    DENSITY_SPEF=$(DENSITY_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
    openroad -exit -no_splash -threads 1 scripts/current_density_shift_loads.tcl

# workload, folder of the currents and voltages, instance loads, output folder
define density_balance
DENSITY_WORKLOAD=$(1) DENSITY_CURRENTS=$(2) DENSITY_LOADS=$(3) DENSITY_RAILS=$(4)/rails.csv \
    $(DENSITY_BALANCE_RUN) > $(4)/balance.log 2>&1
endef

# workload, folder of the currents, limits file, rail figures, log
define density_check
DENSITY_WORKLOAD=$(1) DENSITY_CURRENTS=$(2) DENSITY_LIMITS=$(3) DENSITY_RAILS=$(4) $(DENSITY_RUN) > $(5) 2>&1
endef

# Each workload runs the node balance and then the limits on one thread, the two side by side, and
# every log is written before the verdict.
define density_functional
$(call density_balance,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_SIGNOFF)/power/instances.tsv,$(DENSITY_DIR)/functional) && \
    $(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_TECH_LEF),$(DENSITY_DIR)/functional/rails.csv,$(DENSITY_DIR)/functional/density.log)
endef

define density_shift
DENSITY_LOADS_OUT=$(DENSITY_DIR)/shift/loads.tsv $(DENSITY_SHIFT_LOADS_RUN) > $(DENSITY_DIR)/shift/loads.log 2>&1 && \
    $(call density_balance,shift,$(DENSITY_SHIFT),$(DENSITY_DIR)/shift/loads.tsv,$(DENSITY_DIR)/shift) && \
    $(call density_check,shift,$(DENSITY_SHIFT),$(DENSITY_TECH_LEF),$(DENSITY_DIR)/shift/rails.csv,$(DENSITY_DIR)/shift/density.log)
endef

.PHONY: current-density current-density-case current-density-balance-case

current-density: $(SHIFT_IR_CURRENTS)
	@test -f $(DENSITY_SIGNOFF)/ir/VDD.current.csv || { echo "no sign-off currents in $(DENSITY_SIGNOFF)/ir"; exit 1; }
	@rm -f $(DENSITY_DIR)/*/balance.log $(DENSITY_DIR)/*/density.log $(DENSITY_DIR)/shift/loads.log
	@mkdir -p $(DENSITY_DIR)/functional $(DENSITY_DIR)/shift
	@( $(density_functional) ) & functional=$$!; \
	    ( $(density_shift) ) & shift=$$!; \
	    wait $$functional; functional_status=$$?; wait $$shift; shift_status=$$?; \
	    grep -h "^LOADS" $(DENSITY_DIR)/shift/loads.log; \
	    for workload in functional shift; do \
	        grep -h "^BALANCE" $(DENSITY_DIR)/$$workload/balance.log; \
	        test -f $(DENSITY_DIR)/$$workload/density.log && grep -h "^DENSITY" $(DENSITY_DIR)/$$workload/density.log; \
	    done; \
	    [ $$functional_status -eq 0 ] && [ $$shift_status -eq 0 ] && \
	    grep -q "^BALANCE PASS" $(DENSITY_DIR)/functional/balance.log && grep -q "^BALANCE PASS" $(DENSITY_DIR)/shift/balance.log && \
	    grep -q "^DENSITY PASS" $(DENSITY_DIR)/functional/density.log && grep -q "^DENSITY PASS" $(DENSITY_DIR)/shift/density.log

# The functional currents against two bad inputs, after a reference run on the good ones. A copy of
# the technology LEF whose TopVia1 limit is nine tenths of the worst TopVia1 array's current per cut
# must fail on TopVia1 arrays. A copy of the VSS voltages whose sample nearest the west via stack of
# the VSS segment with the highest solver's figure among those judged on their rail's figure is
# 20 mV higher gives that rail a figure above the solver's, so the segment falls back to the solver's
# figure. Against a Metal1 limit just under that figure, the planted voltages must put more VSS Metal1
# segments over it than the good ones do.
current-density-case:
	@test -f $(DENSITY_SIGNOFF)/ir/VDD.current.csv || { echo "no sign-off currents in $(DENSITY_SIGNOFF)/ir"; exit 1; }
	@rm -rf $(DENSITY_DIR)/case
	@mkdir -p $(DENSITY_DIR)/case/planted
	@$(call density_balance,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_SIGNOFF)/power/instances.tsv,$(DENSITY_DIR)/case) || \
	    { echo "the balance of the reference run failed:"; grep "^BALANCE FAIL" $(DENSITY_DIR)/case/balance.log; exit 1; }
	@$(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_TECH_LEF),$(DENSITY_DIR)/case/rails.csv,$(DENSITY_DIR)/case/reference.log) || true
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
	@second=$$(grep -m1 "^DENSITY SECOND VSS Metal1 " $(DENSITY_DIR)/case/reference.log); \
	    test -n "$$second" || { echo "the reference run judged no VSS Metal1 segment on its rail's figure"; exit 1; }; \
	    rail=$$(echo "$$second" | sed -n 's|.* rail at y \([0-9.]*\) between its via stacks at x \([0-9.]*\) and .*|\1 \2|p'); \
	    percent=$$(echo "$$second" | sed -n "s|.* because the solver's .* (\([0-9.]*\) %) leaves .*|\1|p"); \
	    test -n "$$rail" && test -n "$$percent" || { echo "unparsed line: $$second"; exit 1; }; \
	    set -- $$rail; \
	    awk -F, -v OFS=, -v y=$$1 -v x=$$2 'NR == FNR { if (FNR > 1 && ($$5 - y) ^ 2 <= 2.25 && (best == "" || ($$4 - x) ^ 2 < distance)) \
	        { best = FNR; distance = ($$4 - x) ^ 2 } next } FNR == best { $$6 = sprintf("%.6f", $$6 + 0.02) } { print }' \
	        $(DENSITY_SIGNOFF)/ir/VSS.voltage.csv $(DENSITY_SIGNOFF)/ir/VSS.voltage.csv > $(DENSITY_DIR)/case/planted/VSS.voltage.csv; \
	    [ $$(diff $(DENSITY_SIGNOFF)/ir/VSS.voltage.csv $(DENSITY_DIR)/case/planted/VSS.voltage.csv | grep -c "^>") -eq 1 ] || \
	        { echo "the copy of the VSS voltages does not differ in exactly one line"; exit 1; }; \
	    for file in VDD.current.csv VDD.voltage.csv VSS.current.csv; do ln -sf $(DENSITY_SIGNOFF)/ir/$$file $(DENSITY_DIR)/case/planted/$$file; done; \
	    echo "VSS voltage raised by 20 mV at $$(diff $(DENSITY_SIGNOFF)/ir/VSS.voltage.csv $(DENSITY_DIR)/case/planted/VSS.voltage.csv | \
	        sed -n 's|^> \([^,]*\),[^,]*,[^,]*,\([^,]*\),\([^,]*\),.*|\1 (\2, \3)|p'), the sample nearest the via stack at x $$2 on the rail at y $$1"; \
	    awk -v scale=$$(awk -v percent=$$percent 'BEGIN { printf "%.4f", percent < 100 ? 0.98 * percent / 100 : 1 }') \
	        '$$1 == "LAYER" && NF == 2 { inside = $$2 == "Metal1" } \
	        inside && $$1 == "DCCURRENTDENSITY" { $$3 = sprintf("%.4f", $$3 * scale) } { print }' \
	        $(DENSITY_TECH_LEF) > $(DENSITY_DIR)/case/rail_limits.lef; \
	    [ $$(diff $(DENSITY_TECH_LEF) $(DENSITY_DIR)/case/rail_limits.lef | grep -c "^>") -le 1 ] || \
	        { echo "the copy of the limits differs in more than one line"; exit 1; }; \
	    echo "Metal1 limited to $$(awk '$$1 == "LAYER" && NF == 2 { inside = $$2 == "Metal1" } inside && $$1 == "DCCURRENTDENSITY" { print $$3 }' \
	        $(DENSITY_DIR)/case/rail_limits.lef) mA/um, under that segment's solver figure of $$percent %"
	@mkdir -p $(DENSITY_DIR)/case/rails
	@( if $(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_DIR)/case/limits.lef,$(DENSITY_DIR)/case/rails.csv,$(DENSITY_DIR)/case/density.log); \
	    then echo "the density check passed a TopVia1 limit below the worst array"; exit 1; fi ) & limits=$$!; \
	    ( $(call density_check,functional,$(DENSITY_SIGNOFF)/ir,$(DENSITY_DIR)/case/rail_limits.lef,$(DENSITY_DIR)/case/rails.csv,$(DENSITY_DIR)/case/control.log) || true ) & control=$$!; \
	    ( $(call density_balance,functional,$(DENSITY_DIR)/case/planted,$(DENSITY_SIGNOFF)/power/instances.tsv,$(DENSITY_DIR)/case/rails) || \
	        { echo "the balance of the planted voltages failed:"; grep "^BALANCE FAIL" $(DENSITY_DIR)/case/rails/balance.log; exit 1; }; \
	    if $(call density_check,functional,$(DENSITY_DIR)/case/planted,$(DENSITY_DIR)/case/rail_limits.lef,$(DENSITY_DIR)/case/rails/rails.csv,$(DENSITY_DIR)/case/rails/density.log); \
	    then echo "the density check passed a rail figure above the solver's"; exit 1; fi ) & rails=$$!; \
	    wait $$limits; limits_status=$$?; wait $$control; wait $$rails; rails_status=$$?; \
	    [ $$limits_status -eq 0 ] && [ $$rails_status -eq 0 ]
	@grep -q "^DENSITY limits from limits.lef: .*TopVia1 0\.[0-9]* mA/cut" $(DENSITY_DIR)/case/density.log && \
	    grep -q "^DENSITY OVER V[DS][DS] TopVia1 " $(DENSITY_DIR)/case/density.log && \
	    grep -q "^DENSITY FAIL: .* over their limit (.*V[DS][DS] TopVia1 [0-9]" $(DENSITY_DIR)/case/density.log || \
	    { echo "the density check failed for another reason:"; grep "^DENSITY FAIL" $(DENSITY_DIR)/case/density.log; exit 1; }
	@grep -h "^DENSITY OVER V[DS][DS] TopVia1 \|^DENSITY FAIL" $(DENSITY_DIR)/case/density.log
	@echo "the density check refused the TopVia1 arrays over the tightened limit"
	@grep -q "^DENSITY \(PASS\|FAIL\)" $(DENSITY_DIR)/case/control.log || \
	    { echo "the control run on the good voltages gave no verdict:"; tail -3 $(DENSITY_DIR)/case/control.log; exit 1; }; \
	    control=$$(sed -n 's|^DENSITY FAIL: .* over their limit (.*VSS Metal1 \([0-9]*\).*|\1|p' $(DENSITY_DIR)/case/control.log); \
	    planted=$$(sed -n 's|^DENSITY FAIL: .* over their limit (.*VSS Metal1 \([0-9]*\).*|\1|p' $(DENSITY_DIR)/case/rails/density.log); \
	    echo "VSS Metal1 segments over the tightened limit: $${control:-0} on the good voltages, $${planted:-0} on the planted ones"; \
	    [ "$${planted:-0}" -gt "$${control:-0}" ] || \
	    { echo "the density check failed for another reason:"; grep "^DENSITY FAIL" $(DENSITY_DIR)/case/rails/density.log; exit 1; }
	@grep -h "^DENSITY VSS at nodes out of balance\|^DENSITY FAIL" $(DENSITY_DIR)/case/rails/density.log
	@echo "the density check refused the VSS Metal1 segments whose rail figure the planted voltage raised above the solver's"

# A copy of the VSS currents whose largest Metal5 current is one tenth higher: both nodes of that
# segment lie on the grid's own shapes, so the node balance must fail at exactly those two.
current-density-balance-case:
	@test -f $(DENSITY_SIGNOFF)/ir/VSS.current.csv || { echo "no sign-off currents in $(DENSITY_SIGNOFF)/ir"; exit 1; }
	@rm -rf $(DENSITY_DIR)/balance_case
	@mkdir -p $(DENSITY_DIR)/balance_case/planted
	@line=$$(awk -F, '$$1 == "Metal5" && $$4 == "Metal5" && (best == "" || $$7 > most) { best = FNR; most = $$7 } \
	    END { print best }' $(DENSITY_SIGNOFF)/ir/VSS.current.csv); \
	    test -n "$$line" || { echo "the VSS currents hold no Metal5 segment"; exit 1; }; \
	    awk -F, -v OFS=, -v line=$$line 'FNR == line { $$7 = sprintf("%.3e", 1.1 * $$7) } { print }' \
	        $(DENSITY_SIGNOFF)/ir/VSS.current.csv > $(DENSITY_DIR)/balance_case/planted/VSS.current.csv; \
	    [ $$(diff $(DENSITY_SIGNOFF)/ir/VSS.current.csv $(DENSITY_DIR)/balance_case/planted/VSS.current.csv | grep -c "^>") -eq 1 ] || \
	        { echo "the copy of the VSS currents does not differ in exactly one line"; exit 1; }; \
	    for file in VDD.current.csv VDD.voltage.csv VSS.voltage.csv; do \
	        ln -sf $(DENSITY_SIGNOFF)/ir/$$file $(DENSITY_DIR)/balance_case/planted/$$file; done; \
	    echo "VSS current raised by one tenth on line $$line: $$(sed -n "$${line}p" $(DENSITY_DIR)/balance_case/planted/VSS.current.csv)"
	@if $(call density_balance,functional,$(DENSITY_DIR)/balance_case/planted,$(DENSITY_SIGNOFF)/power/instances.tsv,$(DENSITY_DIR)/balance_case); \
	    then echo "the node balance passed a changed current"; exit 1; fi
	@grep -q "^BALANCE FAIL: VSS: 2 nodes of the grid's own shapes out of balance" $(DENSITY_DIR)/balance_case/balance.log && \
	    [ $$(grep -c "^BALANCE FAIL" $(DENSITY_DIR)/balance_case/balance.log) -eq 1 ] || \
	    { echo "the node balance failed for another reason:"; grep "^BALANCE FAIL" $(DENSITY_DIR)/balance_case/balance.log; exit 1; }
	@diff $(DENSITY_SIGNOFF)/ir/VSS.current.csv $(DENSITY_DIR)/balance_case/planted/VSS.current.csv | \
	    awk -F, '/^>/ { printf "(%.2f, %.2f)\n(%.2f, %.2f)\n", $$2, $$3, $$5, $$6 }' | sort > $(DENSITY_DIR)/balance_case/expected.txt; \
	    sed -n 's/^BALANCE VSS UNBALANCED [A-Za-z0-9]* \((.*)\):.*/\1/p' $(DENSITY_DIR)/balance_case/balance.log | sort | \
	    diff -q $(DENSITY_DIR)/balance_case/expected.txt - > /dev/null || \
	    { echo "the nodes out of balance are not the two ends of the changed segment"; exit 1; }
	@grep -h "^BALANCE VSS UNBALANCED\|^BALANCE FAIL" $(DENSITY_DIR)/balance_case/balance.log
	@echo "the node balance refused the changed Metal5 current at both of its nodes"
