# timing and supply drop reports on the final layout, with sign-off's parasitics
REPORTS = $(BUILD)/reports
REPORTS_DEF ?= $(LAYOUT_RESULTS)/6_final.def
REPORTS_SIGNOFF ?= $(BUILD)/signoff/hawkfish_dsc
REPORTS_SPEF_DIR ?= $(REPORTS_SIGNOFF)/parasitics
REPORTS_MODES = func shift capture mbist
REPORTS_JOBS = 4
REPORTS_TOLERANCE = 0.002
HOLD_PATHS = 20
SETUP_PATHS = 10

# One timer session for each mode and corner, as sign-off runs them, four at a time on one thread each.
# A session that fails leaves its log and stops the target.
REPORTS_SESSIONS = $(foreach mode,$(REPORTS_MODES),$(mode):fast_1p32V_m40C:min:$(HOLD_PATHS) \
    $(mode):slow_1p08V_125C:max:$(SETUP_PATHS))
define timing_session
mode=$${0%%:*}; rest=$${0#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; \
REPORTS_MODE=$$mode REPORTS_CORNER=$$corner REPORTS_SIDE=$${rest%%:*} REPORTS_COUNT=$${rest#*:} \
REPORTS_DEF=$(1) REPORTS_SPEF_DIR=$(2) REPORTS_OUT=$(3) FLOW_HOME=$(FLOW_HOME) \
openroad -no_splash -exit -threads 1 scripts/reports/timing_paths.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
|| { echo "timing session $$mode $$corner failed:"; grep -h "FAIL\|Error" $(3)/$${mode}_$$corner.log | head -3; exit 1; }
endef
TIMING_SUMMARY = REPORTS_MODES="$(REPORTS_MODES)" REPORTS_TOLERANCE=$(REPORTS_TOLERANCE) tclsh scripts/reports/timing_summary.tcl

.PHONY: timing-reports timing-reports-case slack-correlation slack-correlation-case ir-maps ir-maps-case

timing-reports:
	@test -f $(REPORTS_DEF) || { echo "no layout $(REPORTS_DEF)"; exit 1; }
	@mkdir -p $(REPORTS)/timing
	@printf '%s\n' $(REPORTS_SESSIONS) | xargs -P $(REPORTS_JOBS) -n 1 sh -c \
	    '$(call timing_session,$(REPORTS_DEF),$(REPORTS_SPEF_DIR),$(REPORTS)/timing)'
	@REPORTS_OUT=$(REPORTS)/timing REPORTS_SIGNOFF=$(REPORTS_SIGNOFF) $(TIMING_SUMMARY)

# The sessions' results again, with the fast hold slack of the functional mode 3 ps better than found,
# and then against a sign-off folder without its report: both must fail.
timing-reports-case:
	@test -f $(REPORTS)/timing/func_fast_1p32V_m40C.worst || { echo "no timing reports to take the case from"; exit 1; }
	@rm -rf $(REPORTS)/timing_case && mkdir -p $(REPORTS)/timing_case/empty
	@cp $(REPORTS)/timing/*.worst $(REPORTS)/timing/*.paths.tsv $(REPORTS)/timing_case/
	@awk -F '\t' -v OFS='\t' '$$1 == "min" && ($$2 == "hold" || $$2 == "all") { $$3 = sprintf("%.6f", $$3 + 0.003) } 1' \
	    $(REPORTS)/timing/func_fast_1p32V_m40C.worst > $(REPORTS)/timing_case/func_fast_1p32V_m40C.worst
	@if REPORTS_OUT=$(REPORTS)/timing_case REPORTS_SIGNOFF=$(REPORTS_SIGNOFF) $(TIMING_SUMMARY) > $(REPORTS)/timing_case/shifted.log 2>&1; then \
	    echo "the summary passed a hold slack 3 ps off sign-off's"; exit 1; fi
	@grep -q "^TIMING_SUMMARY FAIL: func fast_1p32V_m40C hold" $(REPORTS)/timing_case/shifted.log || \
	    { echo "the summary failed for another reason:"; tail -3 $(REPORTS)/timing_case/shifted.log; exit 1; }
	@cp $(REPORTS)/timing/*.worst $(REPORTS)/timing_case/
	@if REPORTS_OUT=$(REPORTS)/timing_case REPORTS_SIGNOFF=$(REPORTS)/timing_case/empty $(TIMING_SUMMARY) \
	    > $(REPORTS)/timing_case/unread.log 2>&1; then echo "the summary passed without sign-off's report"; exit 1; fi
	@grep -q "^TIMING_SUMMARY FAIL: no sign-off report" $(REPORTS)/timing_case/unread.log || \
	    { echo "the summary failed for another reason:"; tail -3 $(REPORTS)/timing_case/unread.log; exit 1; }
	@echo "the summary refused a shifted hold slack and a missing sign-off report"

# Sign-off's worst endpoints against the flow's estimate at global route, and the flow's worst against
# sign-off, one session of the flow's tool for each mode. The flow's libraries and wire settings are
# read from the flow's own configuration.
CORRELATION_DB ?= $(RESULTS)/5_1_grt.odb
CORRELATION_SIGNOFF ?= $(REPORTS_SIGNOFF)
flow_setting = $(1)="$$($(FLOW) print-$(1) | sed -n "s|^$(1): ||p")"
define correlation_session
CORRELATION_MODE=$$0 CORRELATION_DB=$(1) CORRELATION_SIGNOFF=$(2) CORRELATION_OUT=$(3) \
$(OPENROAD_EXE) -exit -threads 1 scripts/reports/slack_correlation.tcl > $(3)/$$0.log 2>&1 \
|| { echo "correlation session $$0 failed:"; grep -h "FAIL\|Error" $(3)/$$0.log | head -3; exit 1; }
endef
CORRELATION_RUN = export $(foreach name,SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE PLATFORM_DIR RCX_RULES,$(call flow_setting,$(name))); \
    printf '%s\n' $(REPORTS_MODES) | xargs -P $(REPORTS_JOBS) -n 1 sh -c

slack-correlation:
	@test -f $(CORRELATION_DB) || { echo "no global-route database $(CORRELATION_DB)"; exit 1; }
	@mkdir -p $(REPORTS)/correlation
	@$(CORRELATION_RUN) '$(call correlation_session,$(CORRELATION_DB),$(CORRELATION_SIGNOFF),$(REPORTS)/correlation)'
	@for mode in $(REPORTS_MODES); do echo "$$mode:"; cat $(REPORTS)/correlation/$$mode.txt; done

# A sign-off folder without its timing must stop every session before it reads the database.
slack-correlation-case:
	@rm -rf $(REPORTS)/correlation_case && mkdir -p $(REPORTS)/correlation_case/empty
	@if $(CORRELATION_RUN) '$(call correlation_session,$(CORRELATION_DB),$(REPORTS)/correlation_case/empty,$(REPORTS)/correlation_case)' \
	    > $(REPORTS)/correlation_case/run.log 2>&1; then echo "the correlation ran without sign-off's timing"; exit 1; fi
	@for mode in $(REPORTS_MODES); do grep -q "^SLACK_CORRELATION FAIL: no sign-off timing .*/timing/$$mode/" \
	    $(REPORTS)/correlation_case/$$mode.log || { echo "missed: $$mode"; exit 1; }; done
	@echo "the correlation refused a sign-off folder without timing in every mode"

# Supply drop maps: the functional drop from sign-off's own analysis, and the shift drop from the
# project's script, run here on the same layout and parasitics. Each map's worst drop must agree with
# the figure that its analysis printed.
REPORTS_LEFS = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
IR_MAP = python3 scripts/reports/ir_map.py --supply 1.2 --def $(REPORTS_DEF) --lef $(REPORTS_LEFS) --out $(REPORTS)

$(REPORTS)/ir/shift/run.log: $(REPORTS_DEF) $(REPORTS_SPEF_DIR)/typ_1p20V_25C.spef scripts/shift_ir_drop.tcl constraints/shift.sdc
	@test -n "$(SHIFT_IR_LIMIT)" || { echo "no ir_drop_pct in the limits"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $(@D)/VDD.voltage.csv $(@D)/VSS.voltage.csv
	@FLOW_HOME=$(FLOW_HOME) SHIFT_IR_DEF=$(REPORTS_DEF) SHIFT_IR_SPEF=$(REPORTS_SPEF_DIR)/typ_1p20V_25C.spef \
	    SHIFT_IR_FUNC_REPORT=$(REPORTS_SIGNOFF)/report.json SHIFT_IR_LIMIT=$(SHIFT_IR_LIMIT) SHIFT_IR_WORK=$(@D) \
	    openroad -exit -no_splash -threads $(REPORTS_JOBS) scripts/shift_ir_drop.tcl > $@.new 2>&1 || true
	@grep -h "^SHIFT_IR" $@.new
	@test -s $(@D)/VDD.voltage.csv -a -s $(@D)/VSS.voltage.csv || { echo "the shift drop script wrote no voltage files"; exit 1; }
	@mv $@.new $@

ir-maps: $(REPORTS)/ir/shift/run.log
	@$(IR_MAP) --mode func --rail VDD $(REPORTS_SIGNOFF)/ir/VDD.voltage.csv --rail VSS $(REPORTS_SIGNOFF)/ir/VSS.voltage.csv \
	    --signoff-report $(REPORTS_SIGNOFF)/report.json
	@$(IR_MAP) --mode shift --rail VDD $(REPORTS)/ir/shift/VDD.voltage.csv --rail VSS $(REPORTS)/ir/shift/VSS.voltage.csv \
	    --shift-log $<

# Sign-off's functional VDD voltages with one node 10 mV lower than analysed: the map must refuse them.
ir-maps-case:
	@mkdir -p $(REPORTS)/ir_case
	@awk -F , -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $$6 - 0.010) } 1' $(REPORTS_SIGNOFF)/ir/VDD.voltage.csv \
	    > $(REPORTS)/ir_case/VDD.voltage.csv
	@if python3 scripts/reports/ir_map.py --supply 1.2 --def $(REPORTS_DEF) --lef $(REPORTS_LEFS) --out $(REPORTS)/ir_case \
	    --mode func --rail VDD $(REPORTS)/ir_case/VDD.voltage.csv --signoff-report $(REPORTS_SIGNOFF)/report.json \
	    > $(REPORTS)/ir_case/map.log 2>&1; then echo "the map passed a node 10 mV off the analysis"; exit 1; fi
	@grep -q "^IR_MAP FAIL: func VDD worst drop" $(REPORTS)/ir_case/map.log || \
	    { echo "the map failed for another reason:"; tail -3 $(REPORTS)/ir_case/map.log; exit 1; }
	@echo "the map refused a voltage file that differs from sign-off's drop"
