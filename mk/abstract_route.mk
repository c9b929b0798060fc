# a trial top that routes to every signal pin of the abstract, and its DRC at the block edge
TRIAL_WORK = $(ABSTRACT_WORK)/route
TRIAL_CASE = $(TRIAL_WORK)/case
TRIAL_THREADS = 4
TRIAL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TRIAL_LIBERTY = $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_slow.lib
TRIAL_FILES = scripts/abstract/route_netlist.tcl scripts/abstract/route_top.tcl flow/tracks.tcl flow/routing_layers.tcl \
    $(ROUTING_LAYERS_HOOK)
TRIAL_LEFS = $(TRIAL_PLATFORM)/lef/sg13g2_tech.lef $(TRIAL_PLATFORM)/lef/sg13g2_stdcell.lef
TRIAL_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# The die leaves 100 sites east and west of the block and 12 rows north and south, and the rows keep
# 2 um from it. The band for the DRC reaches 30 um into the block, past its 20 um core margin into
# the first rows of its cells.
TRIAL_SETTINGS = ROUTE_MARGIN_SITES=100 ROUTE_MARGIN_ROWS=12 ROUTE_HALO=2 MIN_ROUTING_LAYER=Metal2 \
    MAX_ROUTING_LAYER=TopMetal2
TRIAL_BAND_DEPTH = 30
TRIAL_BAND_OPTIONS = --tech $(TRIAL_PLATFORM)/sg13g2.lyt --map $(TRIAL_PLATFORM)/sg13g2.map --block hawkfish_dsc \
    --depth $(TRIAL_BAND_DEPTH)

# the planted fault: cfg_ack's pin moved 20 um south, under the obstruction inside the block
TRIAL_CASE_PIN = cfg_ack
TRIAL_CASE_SHIFT = 20

# The netlist and the session of one abstract, and its check: $(1) is the folder, $(2) the LEF. The
# session's log is kept, and shown in part when the session fails.
define route_trial
rm -f $(1)/routed.def $(1)/route_drc.rpt $(1)/top_drc.rpt
tclsh scripts/abstract/route_netlist.tcl $(2) $(1)/hawkfish_dsc_route_top.v > $(1)/route.log
FLOW_HOME=$(FLOW_HOME) ROUTE_WORK=$(1) ROUTE_LEF=$(2) ROUTE_LIBERTY=$(TRIAL_LIBERTY) \
    ROUTE_NETLIST=$(1)/hawkfish_dsc_route_top.v ROUTE_TOP=hawkfish_dsc_route_top $(TRIAL_SETTINGS) \
    $(OPENROAD_EXE) -exit -no_splash -threads $(TRIAL_THREADS) scripts/abstract/route_top.tcl >> $(1)/route.log 2>&1 \
    || { tail -20 $(1)/route.log; exit 1; }
endef
route_check = tclsh scripts/abstract/route_check.tcl $(TRIAL_PLATFORM)/lef/sg13g2_tech.lef $(2) $(1)/routed.def \
    $(1)/route.log $(1)/route_drc.rpt $(1)/top_drc.rpt

# The routed top with the block's and the cells' layout, cut to a band round the block edge, and the
# kit's DRC on it. The DRC exits 1 on any marker, and the cut always leaves some, so the judge reads
# its log and markers. Density is left out, as a band says nothing of it. The judge also checks that
# each top net that ends at a block pin touches the block's drawn pin of that name and no other,
# which no DRC rule sees.
define route_band
$(PYTHON_EXE) scripts/abstract/route_band.py cut --lef $(TRIAL_LEFS) $(2) $(TRIAL_BAND_OPTIONS) --def $(1)/routed.def \
    --gds $(TRIAL_PLATFORM)/gds/sg13g2_stdcell.gds $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc.gds --band $(1)/band.gds
rm -rf $(1)/drc
status=0; $(PYTHON_EXE) $(TRIAL_DRC) --path=$(1)/band.gds --topcell=hawkfish_dsc_route_top_band --run_dir=$(1)/drc \
    --mp=$(TRIAL_THREADS) --run_mode=deep --no_density --disable_extra_rules > $(1)/drc.log 2>&1 || status=$$?; \
    test $$status -le 1 || { tail -20 $(1)/drc.log; echo "BAND FAIL: the DRC exited $$status"; exit 1; }
endef
route_band_judge = $(PYTHON_EXE) scripts/abstract/route_band.py judge --lef $(TRIAL_LEFS) $(2) $(TRIAL_BAND_OPTIONS) \
    --def $(1)/routed.def --log $(1)/drc.log --markers $(1)/drc/band_hawkfish_dsc_route_top_band_full.lyrdb \
    --block-gds $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc.gds

.PHONY: abstract-route-check abstract-route-case

abstract-route-check: $(TRIAL_WORK)/check.log $(TRIAL_WORK)/band.log

$(TRIAL_WORK)/routed.def: $(ABSTRACT_LEF) $(TRIAL_LIBERTY) $(TRIAL_FILES)
	@mkdir -p $(TRIAL_WORK)
	$(call route_trial,$(TRIAL_WORK),$(ABSTRACT_LEF))

$(TRIAL_WORK)/check.log: $(TRIAL_WORK)/routed.def scripts/abstract/route_check.tcl
	$(call route_check,$(TRIAL_WORK),$(ABSTRACT_LEF)) | tee $@

$(TRIAL_WORK)/band.log: $(TRIAL_WORK)/routed.def $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc.gds scripts/abstract/route_band.py
	$(call route_band,$(TRIAL_WORK),$(ABSTRACT_LEF))
	$(call route_band_judge,$(TRIAL_WORK),$(ABSTRACT_LEF)) | tee $@

# The session must finish, and the route check and the band's judge must fail on the moved pin and
# name no other net. The band's judge must find that cfg_ack misses its drawn pin; DRC markers at its
# wiring come only where the block has metal beside the moved pin, so they are allowed but not asked
# for (release 1.0.1's layout had some there, release 1.1's has none).
abstract-route-case: $(ABSTRACT_LEF) $(TRIAL_LIBERTY) $(TRIAL_FILES) scripts/abstract/route_check.tcl \
    $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc.gds scripts/abstract/route_band.py
	@mkdir -p $(TRIAL_CASE)
	@awk '/^  PIN $(TRIAL_CASE_PIN)$$/ { pin = 1 } pin && /^ *RECT / { $$3 -= $(TRIAL_CASE_SHIFT); $$5 -= $(TRIAL_CASE_SHIFT); pin = 0 } \
	    { print }' $< > $(TRIAL_CASE)/moved.lef
	@if cmp -s $< $(TRIAL_CASE)/moved.lef; then echo "$(TRIAL_CASE_PIN) was not moved"; exit 1; fi
	@$(call route_trial,$(TRIAL_CASE),$(TRIAL_CASE)/moved.lef)
	@if $(call route_check,$(TRIAL_CASE),$(TRIAL_CASE)/moved.lef) > $(TRIAL_CASE)/check.log; then \
	    echo "the route check passed a pin under the obstruction"; exit 1; fi
	@grep "^ROUTE FAIL" $(TRIAL_CASE)/check.log
	@for fault in "session: pin access" "net $(TRIAL_CASE_PIN) has [0-9]* shapes over the block" \
	    "[0-9]* DRC markers from the router, on nets $(TRIAL_CASE_PIN)$$"; do \
	    grep -q "^ROUTE FAIL: $$fault" $(TRIAL_CASE)/check.log || { echo "missed: $$fault"; exit 1; }; done
	@if grep "^ROUTE FAIL: .*net" $(TRIAL_CASE)/check.log | grep -v "net $(TRIAL_CASE_PIN) \|nets $(TRIAL_CASE_PIN)$$"; then \
	    echo "the route check named other nets than $(TRIAL_CASE_PIN)"; exit 1; fi
	@$(call route_band,$(TRIAL_CASE),$(TRIAL_CASE)/moved.lef)
	@if $(call route_band_judge,$(TRIAL_CASE),$(TRIAL_CASE)/moved.lef) > $(TRIAL_CASE)/band.log 2>&1; then \
	    echo "the band's DRC passed a pin under the obstruction"; exit 1; fi
	@grep "^BAND FAIL" $(TRIAL_CASE)/band.log
	@grep -q "^BAND FAIL: net $(TRIAL_CASE_PIN) does not reach the drawn pin $(TRIAL_CASE_PIN) of the block$$" \
	    $(TRIAL_CASE)/band.log || { echo "missed: $(TRIAL_CASE_PIN) off its drawn pin"; exit 1; }
	@if grep "^BAND FAIL: net " $(TRIAL_CASE)/band.log | grep -v "^BAND FAIL: net $(TRIAL_CASE_PIN) "; then \
	    echo "the band's judge named other nets than $(TRIAL_CASE_PIN)"; exit 1; fi
	@if grep "^BAND FAIL: [0-9]* markers of " $(TRIAL_CASE)/band.log | grep -v ", at the wiring of $(TRIAL_CASE_PIN)$$"; then \
	    echo "the band's DRC has markers away from $(TRIAL_CASE_PIN)"; exit 1; fi
	@echo "the route check and the band's judge failed the top with $(TRIAL_CASE_PIN) moved into the block, on $(TRIAL_CASE_PIN) alone"
