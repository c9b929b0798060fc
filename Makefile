include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# A layout repeats exactly only at one thread count, so the flow runs at a fixed eight.
THREADS = 8
BUILD := $(shell readlink -m build)
SYNTH_DIR = $(BUILD)/synth
FLOW_WORK = $(BUILD)/flow
STAMPS = $(BUILD)/stamps
NETLIST = $(SYNTH_DIR)/hawkfish_dsc.v
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hawkfish_dsc/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hawkfish_dsc/eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hawkfish_dsc/final
# the layout that the checks and views read: the base flow, its ECO rounds and the last step (make eco)
LAYOUT_RESULTS = $(FINAL_RESULTS)
PLACED_DEF = $(FLOW_WORK)/hawkfish_dsc_placed.def

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc)
FLOOR_FILES = flow/config.mk flow/layer_parasitics.tcl tools/estimate_rules.tcl flow/outline.tcl flow/cell_regions.tcl \
    flow/floorplan.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan_replace.tcl flow/pdn.tcl flow/supply_pins.tcl
PLACE_FILES = flow/config.mk flow/placement.tcl flow/cell_regions.tcl flow/first_placement.tcl \
    $(wildcard flow/scan_stitch.tcl) flow/placement_release.tcl flow/placement_repair.tcl flow/placement_report.tcl \
    $(SDC_FILES)
CTS_FILES = flow/config.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl $(SDC_FILES)
ROUTE_FILES = flow/config.mk flow/routing_layers.tcl flow/global_route_report.tcl flow/detailed_route_report.tcl \
    flow/decap.tcl flow/decap_regions.tcl tools/tools.mk tools/clock_trunk_layers.tcl
FINAL_FILES = flow/config.mk flow/eco.mk flow/eco_steps.tcl flow/extract.tcl flow/eco_constant_slew.tcl flow/eco_route_again.tcl \
    tools/tools.mk $(SDC_FILES)
ECO_FILES = flow/config.mk flow/eco.mk flow/eco_steps.tcl flow/extract.tcl flow/eco_test_modes.tcl flow/eco.tcl \
    flow/eco_electrical.tcl flow/eco_test_electrical.tcl tools/tools.mk $(SDC_FILES)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(THREADS)

.PHONY: all synth floorplan place cts global-route route gds eco picture check-floorplan check-floorplan-case clean FORCE

all: place

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED_DEF)
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds
eco: $(FINAL_RESULTS)/6_final.gds
picture: doc/layout.png

# A stamp holds the digest of its inputs' content and is rewritten only when that changes, so a
# stage reruns for a changed file or tool, not for a newer date.
define update_stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(1); $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: rtl/files.f FORCE
	$(call update_stamp,rtl/files.f $(RTL_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk $(SDC_FILES),$(SYNTHESIS) --version)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call update_stamp,$(NETLIST) $(FLOOR_FILES) $(SDC_FILES) tools/tools.mk,$(OPENROAD_EXE) -version)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(RESULTS)/2_floorplan.odb $(PLACE_FILES),$(OPENROAD_EXE) -version)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(RESULTS)/3_place.odb $(CTS_FILES) tools/tools.mk,$(OPENROAD_EXE) -version)

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(RESULTS)/4_cts.odb $(ROUTE_FILES),$(OPENROAD_EXE) -version)

$(STAMPS)/eco: $(RESULTS)/6_final.gds FORCE
	$(call update_stamp,$(RESULTS)/6_final.odb $(ECO_FILES),$(OPENROAD_EXE) -version)

$(STAMPS)/final: $(ECO_RESULTS)/6_final.gds FORCE
	$(call update_stamp,$(ECO_RESULTS)/6_final.odb $(FINAL_FILES),$(OPENROAD_EXE) -version)

# synthesis
$(NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) rtl/files.f $(SYNTH_DIR) $(SYNTHESIS_THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h -m1 " cells$$" $(SYNTH_DIR)/cells.rpt

# floorplan, macros, pins, scan flops and power grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(FLOW) do-yosys-canonicalize do-yosys do-1_synth do-floorplan

# global and detailed placement, the placed timing and a DEF of the placed design
$(RESULTS)/3_place.odb $(PLACED_DEF) &: $(STAMPS)/place
	$(FLOW) PLACED_DEF=$(PLACED_DEF) do-place
	@tail -1 $(FLOW_WORK)/reports/ihp-sg13g2/hawkfish_dsc/base/3_placed_timing.rpt

# clock trees, then repair against the built tree
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(FLOW) do-cts

# global route alone, to judge a change before detailed routing
global-route: $(RESULTS)/4_cts.odb
	$(FLOW) do-5_1_grt

# global route with repair and antenna diodes, detailed route, fill cells
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(FLOW) do-route

# final report, extraction and the merged GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(FLOW) do-finish do-gds

# The ECO rounds read the final routed database: the test modes' round first, two functional rounds,
# the second repairing what the first left on the routed extraction, a step for slew and load alone,
# and a last one for load in shift mode. The result is the routed stage of their own variant, which then gets the same final report
# and GDS merge as the stock flow.
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco
	mkdir -p $(ECO_RESULTS)
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_test_modes.tcl \
	    RUN_LOG_NAME_STEM=5_eco_test_modes run
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    ECO_ROUND_RESULT=5_eco_1 ECO_ROUND_NAME=5_eco_1 RUN_LOG_NAME_STEM=5_eco_1 run
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_ROUND_START=5_eco_1.odb \
	    ECO_ROUND_RESULT=5_eco_2 ECO_ROUND_NAME=5_eco_2 RUN_LOG_NAME_STEM=5_eco_2 run
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_electrical.tcl ECO_ROUND_START=5_eco_2.odb \
	    ECO_ROUND_RESULT=5_eco_electrical RUN_LOG_NAME_STEM=5_eco_electrical run
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_test_electrical.tcl ECO_ROUND_START=5_eco_electrical.odb \
	    RUN_LOG_NAME_STEM=5_eco_test_electrical run
	$(FLOW) FLOW_VARIANT=eco do-finish do-gds

# The last step, on the ECO rounds' final layout, sizes the test_mode tree for slew, which every
# mode's case analysis hides from the rounds, and gets the same final report and GDS merge.
$(FINAL_RESULTS)/6_final.gds: $(STAMPS)/final
	mkdir -p $(FINAL_RESULTS)
	$(FLOW) FLOW_VARIANT=final RUN_SCRIPT=$(CURDIR)/flow/eco_constant_slew.tcl ECO_ROUND_START=../eco/6_final.odb \
	    ECO_START_SDC=../eco/6_final.sdc RUN_LOG_NAME_STEM=5_eco_constant_slew run
	$(FLOW) FLOW_VARIANT=final RUN_SCRIPT=$(CURDIR)/flow/eco_route_again.tcl RUN_LOG_NAME_STEM=5_eco_route_again run
	$(FLOW) FLOW_VARIANT=final do-finish do-gds

# layout picture for the README
doc/layout.png: $(LAYOUT_RESULTS)/6_final.gds scripts/layout_picture.tcl
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl

# floorplan and scan targets
check-floorplan: $(LAYOUT_RESULTS)/6_final.gds
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(LAYOUT_RESULTS)/6_final.def openroad -exit -no_splash scripts/check_floorplan.tcl

# The case holds planted faults: a square die, a line buffer facing away from its corridor, a rate
# buffer turned and off the grid, link_valid on the east side and wired on TopMetal2, and no supply
# taps.
check-floorplan-case:
	@mkdir -p $(BUILD)/checks
	@if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=tests/cases/floorplan_faults.def openroad -exit -no_splash \
	    scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_faults.log 2>&1; then \
	    echo "check_floorplan passed the case with faults"; exit 1; fi
	@for fault in "aspect 1.11" "line_buffer.u_macro pins face the corridor" "rate_buffer.u_macro orientation R90" \
	    "rate_buffer.u_macro on the manufacturing grid" "link_valid on the east side" "VDD taps: 0" \
	    "no signal wire above TopMetal1"; do \
	    grep -q "^FAIL .*$$fault" $(BUILD)/checks/floorplan_faults.log || { echo "missed: $$fault"; exit 1; }; done
	@echo "check_floorplan failed the case with faults on each planted fault"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS) $(BUILD)/checks
include mk/ci.mk
include mk/model.mk
include mk/scan.mk
include mk/power.mk
include mk/handoff.mk
include mk/abstract.mk
include tools/equivalence.mk
include mk/reports.mk
include mk/mbist.mk
include mk/decap.mk
include mk/density.mk
include mk/abstract_route.mk
include mk/index_checks.mk
include mk/overrun_checks.mk
include mk/overrun_register_rows.mk
include mk/picture_start.mk
include mk/picture_liveness.mk
include mk/full_rate.mk
include mk/reset_crossing.mk
