# hand-off views for the chip top
HANDOFF = $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_RESULTS)
HANDOFF_ODB = $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_THREADS = 4
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = slow typ fast
HANDOFF_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_SPEF_FILES = $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/hawkfish_dsc_%.spef)
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/sdc/hawkfish_dsc_$(mode)_%.sdc))
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
SRAM_GDS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
HANDOFF_SESSION = FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF)/spef \
    $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit
# The constraints are written and read in OpenROAD's timer, which sign-off uses, so that each corner's
# port budgets refer to the register that sign-off takes there.
HANDOFF_TIMER = FLOW_HOME=$(FLOW_HOME) HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def HANDOFF_SPEF_DIR=$(HANDOFF)/spef \
    openroad -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-checks handoff-cases handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-sdc-check handoff-sdc-check-case \
    handoff-spef-check handoff-spef-check-case

# the views, their checks, and each check's planted case
handoff: abstract-views handoff-gds handoff-netlist handoff-spef handoff-checks handoff-cases

handoff-checks: handoff-sdc-check handoff-spef-check abstract-check abstract-route-check

handoff-cases: handoff-sdc-check-case handoff-spef-check-case abstract-check-case abstract-check-shift-case \
    abstract-lef-case abstract-route-case

handoff-gds: $(HANDOFF)/hawkfish_dsc.gds
handoff-netlist: $(HANDOFF)/hawkfish_dsc.v
handoff-spef: $(HANDOFF_SPEF_FILES)
handoff-sdc: $(HANDOFF_SDC_FILES)

$(STAMPS)/handoff_gds: $(HANDOFF_LAYOUT)/6_final.gds FORCE
	$(call update_stamp,$(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_LAYOUT)/6_final.def mk/handoff.mk,$(PYTHON_EXE) --version)

$(STAMPS)/handoff_netlist: $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_ODB) FORCE
	$(call update_stamp,$(HANDOFF_ODB) scripts/handoff/netlist.tcl tools/tools.mk,$(OPENROAD_EXE) -version)

$(STAMPS)/handoff_spef: $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_ODB) FORCE
	$(call update_stamp,$(HANDOFF_LAYOUT)/6_final.def $(HANDOFF_RCX_RULES) scripts/handoff/parasitics.tcl,openroad -version)

$(STAMPS)/handoff_sdc: $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_ODB) FORCE
	$(call update_stamp,$(HANDOFF_LAYOUT)/6_final.def scripts/handoff/load.tcl scripts/handoff/constraints.tcl $(SDC_FILES) \
	    /opt/signoff/sdc.tcl,openroad -version)

# Each SRAM must be placed in the merged GDS as often as in the layout, with the outline of the kit's
# cell and shapes on every layer that the kit's cell uses. The merge reads both macros into one
# library, so the cells that they share hold their shapes twice, and counts are compared as at least
# the kit's.
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = sum(1 for _ in cell.begin_shapes_rec(index))
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


merged = db.Layout()
merged.read(sys.argv[1])
top = merged.top_cell()
failures = []
if top.name != "hawkfish_dsc":
    failures.append(f"the top cell is {top.name}")

for argument in sys.argv[3:]:
    name, expected = argument.split("=")
    cell = merged.cell(name)
    if cell is None:
        failures.append(f"{name} is not in the GDS")
        continue
    kit = db.Layout()
    kit.read(f"{sys.argv[2]}/{name}.gds")
    reference = kit.cell(name)

    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if placed != int(expected):
        failures.append(f"{name} placed {placed} times in the GDS and {expected} in the layout")
    if cell.bbox() != reference.bbox():
        failures.append(f"{name} outline {cell.bbox()}, the kit's {reference.bbox()}")

    found = layer_counts(merged, cell)
    wanted = layer_counts(kit, reference)
    for layer, count in sorted(wanted.items()):
        if found.get(layer, 0) < count:
            failures.append(f"{name} layer {layer}: {found.get(layer, 0)} shapes, the kit's cell {count}")
    print(f"GDS {name}: placed {placed}, {sum(found.values())} shapes on {len(found)} layers, "
          f"the kit's cell {sum(wanted.values())} on {len(wanted)}")

for failure in failures:
    print(f"GDS FAIL: {failure}")
sys.exit(1 if failures else 0)
endef
export HANDOFF_GDS_CHECK

$(HANDOFF)/hawkfish_dsc.gds: $(STAMPS)/handoff_gds
	@mkdir -p $(HANDOFF)/logs
	$(PYTHON_EXE) -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_LAYOUT)/6_final.gds $(SRAM_GDS_DIR) \
	    $(foreach macro,$(HANDOFF_MACROS),$(macro)=$$(grep -c " $(macro) " $(HANDOFF_LAYOUT)/6_final.def)) \
	    2>&1 | tee $(HANDOFF)/logs/gds.log
	cp $(HANDOFF_LAYOUT)/6_final.gds $@

# layout netlist with physical cells and supplies, simulation netlist without them
$(HANDOFF)/hawkfish_dsc.v $(HANDOFF)/hawkfish_dsc_sim.v &: $(STAMPS)/handoff_netlist
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_NETLIST=$(HANDOFF)/hawkfish_dsc.v HANDOFF_SIM_NETLIST=$(HANDOFF)/hawkfish_dsc_sim.v \
	    $(HANDOFF_SESSION) scripts/handoff/netlist.tcl > $(HANDOFF)/logs/netlist.log 2>&1
	@grep -h "^NETLIST" $(HANDOFF)/logs/netlist.log

# The router's own extraction reads wire resistance well below sign-off's, so the hand-off parasitics
# come from OpenROAD's extractor with the same rules and cut resistances as sign-off.
$(HANDOFF_SPEF_FILES) &: $(STAMPS)/handoff_spef
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/spef
	FLOW_HOME=$(FLOW_HOME) HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def HANDOFF_SPEF_DIR=$(HANDOFF)/spef \
	    RCX_RULES=$(HANDOFF_RCX_RULES) openroad -no_splash -threads $(HANDOFF_THREADS) -exit \
	    scripts/handoff/parasitics.tcl > $(HANDOFF)/logs/spef.log 2>&1
	@grep -h "^SPEF" $(HANDOFF)/logs/spef.log

# Each mode is read as sign-off reads it, on the final layout at one corner a session, so that the port
# budgets take the register nearest that corner's mean clock arrival as their reference. The slacks of
# that session are kept for the check.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF)/sdc/hawkfish_dsc_%.sdc $(HANDOFF)/logs/hawkfish_dsc_%.slacks: $(STAMPS)/handoff_sdc $(HANDOFF_SPEF_FILES)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/sdc
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SDC=$(HANDOFF)/sdc/hawkfish_dsc_$*.sdc \
	    HANDOFF_SLACKS=$(HANDOFF)/logs/hawkfish_dsc_$*.slacks $(HANDOFF_TIMER) scripts/handoff/constraints.tcl \
	    > $(HANDOFF)/logs/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF)/logs/sdc_$*.log; exit 1; }
	@grep -h "^SDC" $(HANDOFF)/logs/sdc_$*.log

# A written file is read alone in a fresh session, which must give every slack of its mode and corner
# within 1 ps. A session that ends without its PASS line failed.
HANDOFF_SDC_CHECK_LOGS = $(patsubst $(HANDOFF)/sdc/hawkfish_dsc_%.sdc,$(HANDOFF)/logs/sdc_check_%.log,$(HANDOFF_SDC_FILES))
$(HANDOFF)/logs/sdc_check_%.log: $(HANDOFF)/sdc/hawkfish_dsc_%.sdc $(HANDOFF)/logs/hawkfish_dsc_%.slacks scripts/handoff/constraints_check.tcl
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SDC=$< \
	    HANDOFF_SLACKS=$(HANDOFF)/logs/hawkfish_dsc_$*.slacks $(HANDOFF_TIMER) scripts/handoff/constraints_check.tcl > $@ 2>&1 || true

handoff-sdc-check: $(HANDOFF_SDC_CHECK_LOGS)
	@status=0; for log in $^; do \
	    grep -h "^SDC_CHECK" $$log | grep -v "FAIL.*missing" | head -8 || true; \
	    grep -q "^SDC_CHECK $$(basename $$log .log | sed 's/^sdc_check_//' | tr _ ' ') PASS" $$log || \
	        { echo "SDC check failed, see $$log"; status=1; }; \
	done; exit $$status

# The written functional constraints without the bound on scan_in, which then meets the core clock
# from tck and misses setup by far: the check must fail on it.
HANDOFF_CASE = $(BUILD)/checks/handoff_sdc_case
handoff-sdc-check-case: $(HANDOFF)/sdc/hawkfish_dsc_func_slow.sdc $(HANDOFF)/logs/hawkfish_dsc_func_slow.slacks
	@mkdir -p $(HANDOFF_CASE)
	@awk 'dropping { if ($$0 !~ /\\$$/) dropping = 0; next } \
	    /^# scan_in reaches only the scan data pins/ { armed = 1; print; next } \
	    armed && /^#/ { print; next } \
	    armed && $$1 == "set_max_delay" { armed = 0; dropping = ($$0 ~ /\\$$/); next } \
	    { armed = 0; print }' $< > $(HANDOFF_CASE)/hawkfish_dsc_func_slow.sdc
	@test $$(grep -c "^set_max_delay" $<) -eq $$(($$(grep -c "^set_max_delay" $(HANDOFF_CASE)/hawkfish_dsc_func_slow.sdc) + 1)) || \
	    { echo "the case lost no set_max_delay"; exit 1; }
	@if HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_CASE)/hawkfish_dsc_func_slow.sdc \
	    HANDOFF_SLACKS=$(HANDOFF)/logs/hawkfish_dsc_func_slow.slacks $(HANDOFF_TIMER) scripts/handoff/constraints_check.tcl \
	    > $(HANDOFF_CASE)/check.log 2>&1; then echo "the SDC check passed constraints without the scan_in bound"; exit 1; fi
	@grep -h "^SDC_CHECK func slow FAIL: slow setup worst" $(HANDOFF_CASE)/check.log || \
	    { echo "the SDC check failed for another reason:"; tail -3 $(HANDOFF_CASE)/check.log; exit 1; }
	@echo "the SDC check refused the functional constraints without the scan_in bound"

# Each corner's parasitics are read alone in a fresh session with the layout netlist and one mode's
# constraints, and must give sign-off's worst setup and hold slack of that mode within 1 ps. A file
# whose units another timer would refuse fails before it is read. The sessions run in OpenROAD's
# timer, which sign-off uses: the router's own timer gave the group clock muxes another output slew
# and the slow corner's setup 8 ps less slack on the same files.
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/hawkfish_dsc/report.json
HANDOFF_CHECK_CORNERS = slow fast
HANDOFF_CORNER_NAMES = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
HANDOFF_CHECK = $(BUILD)/checks/handoff_spef
HANDOFF_CHECK_LOGS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_CORNERS:%=$(HANDOFF_CHECK)/$(mode)_%.log))
signoff_slack = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
    $(HANDOFF_SIGNOFF_REPORT) $(1)_slack_$(2)_$(patsubst $(3)=%,%,$(filter $(3)=%,$(HANDOFF_CORNER_NAMES)))_ns
define parasitics_check
HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(3) HANDOFF_NETLIST=$(HANDOFF)/hawkfish_dsc.v \
    HANDOFF_SDC=$(HANDOFF)/sdc/hawkfish_dsc_$(1)_$(2).sdc HANDOFF_SETUP=$$($(call signoff_slack,setup,$(1),$(2))) \
    HANDOFF_HOLD=$$($(call signoff_slack,hold,$(1),$(2))) FLOW_HOME=$(FLOW_HOME) \
    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/parasitics_check.tcl
endef

# a session's log is its result, judged below
$(HANDOFF_CHECK_LOGS): $(HANDOFF_CHECK)/%.log: $(HANDOFF_SPEF_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF)/hawkfish_dsc.v \
    scripts/handoff/parasitics_check.tcl $(HANDOFF_SIGNOFF_REPORT)
	@mkdir -p $(HANDOFF_CHECK)
	$(call parasitics_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HANDOFF)/spef/hawkfish_dsc_$(word 2,$(subst _, ,$*)).spef) \
	    > $@ 2>&1 || true

handoff-spef-check: $(HANDOFF_CHECK_LOGS)
	@status=0; for log in $^; do \
	    grep -h "^PARASITICS_CHECK" $$log || echo "$$log: no result"; \
	    grep -q "^PARASITICS_CHECK $$(basename $$log .log | tr _ ' ') PASS$$" $$log || status=1; \
	done; exit $$status

# Two bad files: the nominal parasitics under a unit of 1.12 pF, as release 1.0 wrote the slow corner,
# and the nominal parasitics given as the slow corner. The first must be refused for its unit and the
# second for its slacks.
handoff-spef-check-case: $(HANDOFF_SPEF_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF)/hawkfish_dsc.v $(HANDOFF_SIGNOFF_REPORT)
	@mkdir -p $(HANDOFF_CHECK)/case
	@sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(HANDOFF)/spef/hawkfish_dsc_typ.spef > $(HANDOFF_CHECK)/case/scaled_unit.spef
	@grep -q '^\*C_UNIT 1.12 PF$$' $(HANDOFF_CHECK)/case/scaled_unit.spef || { echo "the case has no scaled unit"; exit 1; }
	@if $(call parasitics_check,func,slow,$(HANDOFF_CHECK)/case/scaled_unit.spef) > $(HANDOFF_CHECK)/case/scaled_unit.log 2>&1; \
	    then echo "the parasitics check passed a unit of 1.12 pF"; exit 1; fi
	@grep -h "^PARASITICS_CHECK func slow FAIL: \*C_UNIT 1.12 PF is not a unit" $(HANDOFF_CHECK)/case/scaled_unit.log || \
	    { echo "the parasitics check failed for another reason:"; tail -3 $(HANDOFF_CHECK)/case/scaled_unit.log; exit 1; }
	@if $(call parasitics_check,func,slow,$(HANDOFF)/spef/hawkfish_dsc_typ.spef) > $(HANDOFF_CHECK)/case/nominal.log 2>&1; \
	    then echo "the parasitics check passed the nominal parasitics as the slow corner"; exit 1; fi
	@grep -h "^PARASITICS_CHECK FAIL: func slow setup" $(HANDOFF_CHECK)/case/nominal.log || \
	    { echo "the parasitics check failed for another reason:"; tail -3 $(HANDOFF_CHECK)/case/nominal.log; exit 1; }
	@echo "the parasitics check refused the scaled unit and the nominal parasitics at the slow corner"

# tables of the integration notes, from the committed views
INTEGRATION_LAYOUT ?= $(error name the run and commit that built the views: INTEGRATION_LAYOUT="run N, commit C")
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --views views --chains $(SCAN_CHAIN_MAP) \
	    --output doc/integration_tables.rst --layout "$(INTEGRATION_LAYOUT)"
