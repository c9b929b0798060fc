include tools/scan_sim.mk

SCAN_DIR = $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_CHAIN_MAP ?= $(RESULTS)/scan_chains.txt
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

CLOCK_TREE_DEF ?= $(LAYOUT_RESULTS)/6_final.def
CLOCK_TREE_SPEF_DIR ?= $(BUILD)/signoff/hawkfish_dsc/parasitics
CLOCK_TREE_PARASITICS ?= signoff
CLOCK_TREE_CORNERS = slow typical fast
CLOCK_TREE_MODES = func shift capture mbist

.PHONY: scan-checks scan-stitch-case scan-shift scan-shift-case reset-state reset-state-netlist clock-tree clock-tree-case

scan-checks: scan-stitch-case scan-shift scan-shift-case reset-state clock-tree clock-tree-case

# The case has too few flops in group 2 to stand between the flops that its chains take from groups 1
# and 3, so each of them would cross from group 1 straight to group 3.
scan-stitch-case:
	@mkdir -p $(SCAN_DIR)/stitch_case
	@printf '%s\n' "read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
	    "read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
	    "read_def tests/cases/scan_forbidden_crossing.def" "source flow/scan_stitch.tcl" \
	    > $(SCAN_DIR)/stitch_case/load.tcl
	@if SCAN_CHAIN_MAP=$(SCAN_DIR)/stitch_case/scan_chains.txt $(OPENROAD_EXE) -exit $(SCAN_DIR)/stitch_case/load.tcl \
	    > $(SCAN_DIR)/stitch_case/stitch.log 2>&1; then echo "the stitcher passed the case with forbidden crossings"; exit 1; fi
	@for chain in 8 9 10 11; do grep -q "refused: chain $$chain crosses from group 1 to group 3" \
	    $(SCAN_DIR)/stitch_case/stitch.log || { echo "missed: chain $$chain"; exit 1; }; done
	@echo "the stitcher refused the crossing of each chain of group 2 in the case"

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_MAP) \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --simulate "$(SCAN_SHIFT_SIMULATE)" --work $(SCAN_DIR)/shift

# The broken map swaps positions 10 and 11 of chain 3 and leaves out the last two flops of chain 5.
scan-shift-case:
	@mkdir -p $(SCAN_DIR)/shift_case
	@awk 'NR == FNR { count[$$1]++; next } \
	    $$1 == 5 && $$2 > count[5] - 2 { next } \
	    $$1 == 3 && $$2 == 10 { held = $$0; next } \
	    $$1 == 3 && $$2 == 11 { split(held, field, " "); print $$1, 10, $$3, $$4; print 3, 11, field[3], field[4]; next } \
	    { print }' $(SCAN_CHAIN_MAP) $(SCAN_CHAIN_MAP) > $(SCAN_DIR)/shift_case/broken_chains.txt
	@if python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_DIR)/shift_case/broken_chains.txt \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --simulate "$(SCAN_SHIFT_SIMULATE)" --work $(SCAN_DIR)/shift_case \
	    --high 18 > $(SCAN_DIR)/shift_case/shift.log 2>&1; then echo "the shift simulation passed a broken chain map"; exit 1; fi
	@grep -q "SCAN ERROR chain 3 position 10 " $(SCAN_DIR)/shift_case/shift.log || { echo "missed: chain 3 swap"; exit 1; }
	@grep -q "SCAN ERROR chain 5 cycle " $(SCAN_DIR)/shift_case/shift.log || { echo "missed: chain 5 length"; exit 1; }
	@echo "the shift simulation failed the broken chain map on chain 3 and chain 5"

reset-state:
	@mkdir -p $(SCAN_DIR)/reset_state
	$(RESET_STATE_SIMULATE) $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/reset_state_tb.sv \
	    2>&1 | tee $(SCAN_DIR)/reset_state/rtl.log
	@grep -q "RESET STATE PASS" $(SCAN_DIR)/reset_state/rtl.log

reset-state-netlist:
	@mkdir -p $(SCAN_DIR)/reset_state
	$(RESET_STATE_NETLIST_SIMULATE) $(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tb/reset_state_tb.sv \
	    2>&1 | tee $(SCAN_DIR)/reset_state/netlist.log
	@grep -q "RESET STATE PASS" $(SCAN_DIR)/reset_state/netlist.log

# One session for each corner and mode, four at a time. A session that ends without its PASS line
# failed, whether over a limit or unable to measure.
clock-tree:
	@mkdir -p $(SCAN_DIR)/clock_tree
	@printf '%s %s\n' $(foreach corner,$(CLOCK_TREE_CORNERS),$(foreach mode,$(CLOCK_TREE_MODES),$(corner) $(mode))) | \
	    FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_SPEF_DIR) \
	    CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) CLOCK_TREE_WORK=$(SCAN_DIR)/clock_tree \
	    xargs -P 4 -L 1 sh -c 'CLOCK_TREE_CORNER=$$0 CLOCK_TREE_MODE=$$1 openroad -exit -no_splash -threads 1 \
	    scripts/clock_tree_report.tcl > $(SCAN_DIR)/clock_tree/$$0_$$1.log 2>&1' || true
	@for corner in $(CLOCK_TREE_CORNERS); do for mode in $(CLOCK_TREE_MODES); do \
	    log=$(SCAN_DIR)/clock_tree/$${corner}_$$mode.log; grep -h "^CLOCK_TREE" $$log; \
	    grep -q "^CLOCK_TREE $$corner $$mode PASS" $$log || echo "clock tree $$corner $$mode failed, see $$log"; \
	done; done | tee $(SCAN_DIR)/clock_tree/report.txt
	@! grep -q "failed, see" $(SCAN_DIR)/clock_tree/report.txt

# limits of 0.5 ns, which no tree on this die meets
clock-tree-case:
	@mkdir -p $(SCAN_DIR)/clock_tree_case
	@if FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_CORNER=slow CLOCK_TREE_MODE=func CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) \
	    CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_SPEF_DIR) CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) \
	    CLOCK_TREE_WORK=$(SCAN_DIR)/clock_tree_case CLOCK_TREE_LIMITS="core_clk 0.5 pixel_clk 0.5" \
	    openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl > $(SCAN_DIR)/clock_tree_case/report.log 2>&1; \
	    then echo "the clock tree report passed limits of 0.5 ns"; exit 1; fi
	@for clock in core_clk pixel_clk; do grep -q "^CLOCK_TREE slow func FAIL: $$clock insertion .* over 0.500 ns" \
	    $(SCAN_DIR)/clock_tree_case/report.log || { echo "missed: $$clock"; exit 1; }; done
	@echo "the clock tree report failed both clocks on limits of 0.5 ns"
