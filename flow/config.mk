export DESIGN_NAME = hawkfish_dsc
export DESIGN_NICKNAME = hawkfish_dsc
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(PROJECT_DIR)/tools/tools.mk

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/hawkfish_dsc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# slow and fast libraries, macros in both
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# wire parasitics of every estimate
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FLOORPLAN_UTILIZATION = 62
# the chip's allowance for the block's die area (the locked die-area limit)
export OUTLINE_AREA = 7000000
export PLACEMENT_REPAIR_GROWTH = 4
export CORE_MARGIN = 20
export CHANNEL_MINIMUM = 40
export CHANNEL_WEST = 80
export CHANNEL_CENTRE = 190
export HALO_PIN_SIDE = 10
export HALO_PINLESS = 5
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/placement.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placement_release.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/placement_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/placement_report.tcl
export PLACED_DEF ?= $(WORK_HOME)/hawkfish_dsc_placed.def
export SKIP_REPORT_METRICS = 1

# clock trees, then setup and hold repair against the built tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
export HOLD_SLACK_MARGIN = 0.1

# routing: judged at global route, then antenna repair, decap cells, detailed route and fill cells
# Decap cells go into the free row space before detailed routing, first beside the clock trunks and
# multiplexers, then beside the clock tree's buffers and along the SRAM pin edges, each gap keeping a
# run of free sites for the ECO rounds' buffers. Placed so, the router keeps clear of them and the
# kit's Metal1 rules found nothing; as fill cells after routing they had been seen to break rule M1.b.
# The rows' remaining space takes fill cells alone.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_report.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export DECAP_DISTANCE = 10
export DECAP_SRAM_BAND = 20
export DECAP_KEEP_SITES = 8
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detailed_route_report.tcl
export ROUTED_DEF ?= $(WORK_HOME)/hawkfish_dsc_routed.def
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO rounds, in a file of their own so that a change there redoes only those rounds
include $(PROJECT_DIR)/flow/eco.mk
