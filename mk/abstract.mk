# abstracts of the routed block for the chip top, and their comparison with the flat block
ABSTRACT_VIEWS_DIR = $(BUILD)/handoff
ABSTRACT_WORK = $(BUILD)/abstract
ABSTRACT_ODB ?= $(ECO_RESULTS)/6_final.odb
ABSTRACT_DEF ?= $(ECO_RESULTS)/6_final.def
ABSTRACT_SIGNOFF_SPEF ?= $(BUILD)/signoff/hawkfish_dsc/parasitics
ABSTRACT_MODELS = func_slow func_typ func_fast shift_slow shift_fast
ABSTRACT_LIBERTY = $(ABSTRACT_MODELS:%=$(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_%.lib)
ABSTRACT_LEF = $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc.lef
ABSTRACT_VIEWS = $(ABSTRACT_LEF) $(ABSTRACT_LIBERTY)
ABSTRACT_PARASITICS = $(ABSTRACT_WORK)/parasitics
ABSTRACT_CHECK = $(ABSTRACT_WORK)/check
ABSTRACT_CASE = $(ABSTRACT_WORK)/case
ABSTRACT_THREADS = 2
ABSTRACT_RUN = FLOW_HOME=$(FLOW_HOME) ABSTRACT_ODB=$(ABSTRACT_ODB) $(OPENROAD_EXE) -exit -no_splash -threads $(ABSTRACT_THREADS)

# the planted fault: link_valid's setup arc at the slow corner, scaled by 1.5
ABSTRACT_CASE_PORT = link_valid
ABSTRACT_CASE_ARC = setup_rising
ABSTRACT_CASE_SCALE = 1.5

# parasitics of a corner: nominal at typ, the scaled copies at slow and fast
abstract_spef = $(ABSTRACT_PARASITICS)/hawkfish_dsc$(patsubst %_typ,%,_$(1)).spef

# A session's log is kept, and shown in part when the session fails.
define abstract_session
$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: abstract-views abstract-check abstract-check-case abstract-lef-case abstract-update-views

abstract-views: $(ABSTRACT_VIEWS)

$(call abstract_spef,typ) $(call abstract_spef,slow) $(call abstract_spef,fast) &: $(ECO_RESULTS)/6_final.gds \
    scripts/abstract/parasitics.tcl scripts/abstract/session.tcl
	@mkdir -p $(ABSTRACT_PARASITICS)
	$(call abstract_session,FLOW_HOME=$(FLOW_HOME) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    ABSTRACT_DEF=$(ABSTRACT_DEF) ABSTRACT_SPEF=$(call abstract_spef,typ) \
	    openroad -exit -no_splash -threads $(ABSTRACT_THREADS) scripts/abstract/parasitics.tcl,$(ABSTRACT_PARASITICS)/extract.log)

# One session for each view: with several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top.
$(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_%.lib: $(call abstract_spef,typ) scripts/abstract/timing_model.tcl scripts/abstract/session.tcl \
    $(SDC_FILES)
	@mkdir -p $(ABSTRACT_VIEWS_DIR) $(ABSTRACT_WORK)
	$(call abstract_session,ABSTRACT_MODE=$(word 1,$(subst _, ,$*)) ABSTRACT_CORNER=$(word 2,$(subst _, ,$*)) \
	    ABSTRACT_SPEF=$(call abstract_spef,$(word 2,$(subst _, ,$*))) ABSTRACT_WORK=$(ABSTRACT_WORK) ABSTRACT_LIBERTY=$@ \
	    $(ABSTRACT_RUN) scripts/abstract/timing_model.tcl,$(ABSTRACT_WORK)/$*.log)

$(ABSTRACT_LEF): $(ECO_RESULTS)/6_final.gds scripts/abstract/abstract_lef.tcl scripts/abstract/session.tcl \
    scripts/abstract/check_lef.tcl
	@mkdir -p $(ABSTRACT_VIEWS_DIR) $(ABSTRACT_WORK)
	$(call abstract_session,ABSTRACT_LEF=$@ $(ABSTRACT_RUN) scripts/abstract/abstract_lef.tcl,$(ABSTRACT_WORK)/lef.log)
	tclsh scripts/abstract/check_lef.tcl $(ABSTRACT_DEF) $@

# committed copies, to be renewed with the layout
abstract-update-views: $(ABSTRACT_VIEWS)
	@mkdir -p views
	cp $^ views/

# The case moves link_valid's pin 0.48 um east and leaves out one VDD tap: the check must name both.
abstract-lef-case: $(ABSTRACT_LEF)
	@mkdir -p $(ABSTRACT_CASE)
	@awk '/^  PIN link_valid$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 0.48; $$4 += 0.48; pin = 0 } \
	    /^  PIN VDD$$/ { vdd = 1 } vdd && /PORT/ && !dropped { skip = 4; dropped = 1 } \
	    skip { skip--; next } { print }' $< > $(ABSTRACT_CASE)/faults.lef
	@if tclsh scripts/abstract/check_lef.tcl $(ABSTRACT_DEF) $(ABSTRACT_CASE)/faults.lef > $(ABSTRACT_CASE)/lef.log; \
	    then echo "the LEF check passed a moved pin and a missing tap"; exit 1; fi
	@for fault in "link_valid has" "VDD has 4 shapes"; do grep -q "^LEF FAIL: $$fault" $(ABSTRACT_CASE)/lef.log || \
	    { echo "missed: $$fault"; cat $(ABSTRACT_CASE)/lef.log; exit 1; }; done
	@echo "the LEF check failed the moved pin and the missing tap"

# flat port timing on the routed database with sign-off's parasitics: setup slow, hold fast
$(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv: $(ABSTRACT_CHECK)/flat_%.tsv: $(ECO_RESULTS)/6_final.gds \
    scripts/abstract/port_slacks.tcl scripts/abstract/session.tcl $(SDC_FILES)
	@mkdir -p $(ABSTRACT_CHECK)
	@test -d $(ABSTRACT_SIGNOFF_SPEF) || { echo "no sign-off parasitics in $(ABSTRACT_SIGNOFF_SPEF)"; exit 1; }
	$(call abstract_session,ABSTRACT_CORNER=$* ABSTRACT_SIDE=$(if $(filter slow,$*),max,min) \
	    ABSTRACT_SIGNOFF_SPEF=$(ABSTRACT_SIGNOFF_SPEF) ABSTRACT_PORTS=$@ $(ABSTRACT_RUN) scripts/abstract/port_slacks.tcl,$(@:.tsv=.log))

# the block as a black box in a wrapper of port registers
$(ABSTRACT_CHECK)/wrapper_slow.tsv $(ABSTRACT_CHECK)/wrapper_fast.tsv: $(ABSTRACT_CHECK)/wrapper_%.tsv: \
    $(ABSTRACT_CHECK)/flat_%.tsv $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_%.lib $(ABSTRACT_LEF) scripts/abstract/wrapper_slacks.tcl
	$(call abstract_session,ABSTRACT_CORNER=$* ABSTRACT_SIDE=$(if $(filter slow,$*),max,min) ABSTRACT_PORTS=$< \
	    ABSTRACT_LIBERTY=$(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_$*.lib ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_WRAPPER=$(@:.tsv=.v) \
	    ABSTRACT_SLACKS=$@ $(ABSTRACT_RUN) scripts/abstract/wrapper_slacks.tcl,$(@:.tsv=.log))

abstract-check: $(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv $(ABSTRACT_CHECK)/wrapper_slow.tsv \
    $(ABSTRACT_CHECK)/wrapper_fast.tsv
	tclsh scripts/abstract/compare_slacks.tcl $(ABSTRACT_CHECK) $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_slow.lib \
	    $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_fast.lib | tee $(ABSTRACT_CHECK)/report.txt

# the same comparison on a copy of the slow view with the planted fault
abstract-check-case: $(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv $(ABSTRACT_CHECK)/wrapper_fast.tsv \
    $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_slow.lib
	@mkdir -p $(ABSTRACT_CASE)
	tclsh scripts/abstract/scale_arc.tcl $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_slow.lib $(ABSTRACT_CASE)/hawkfish_dsc_func_slow.lib \
	    $(ABSTRACT_CASE_PORT) $(ABSTRACT_CASE_ARC) $(ABSTRACT_CASE_SCALE)
	cp $(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv $(ABSTRACT_CHECK)/wrapper_fast.tsv $(ABSTRACT_CASE)/
	$(call abstract_session,ABSTRACT_CORNER=slow ABSTRACT_SIDE=max ABSTRACT_PORTS=$(ABSTRACT_CASE)/flat_slow.tsv \
	    ABSTRACT_LIBERTY=$(ABSTRACT_CASE)/hawkfish_dsc_func_slow.lib ABSTRACT_LEF=$(ABSTRACT_LEF) \
	    ABSTRACT_WRAPPER=$(ABSTRACT_CASE)/wrapper_slow.v ABSTRACT_SLACKS=$(ABSTRACT_CASE)/wrapper_slow.tsv \
	    $(ABSTRACT_RUN) scripts/abstract/wrapper_slacks.tcl,$(ABSTRACT_CASE)/wrapper_slow.log)
	@if tclsh scripts/abstract/compare_slacks.tcl $(ABSTRACT_CASE) $(ABSTRACT_CASE)/hawkfish_dsc_func_slow.lib \
	    $(ABSTRACT_VIEWS_DIR)/hawkfish_dsc_func_fast.lib > $(ABSTRACT_CASE)/report.txt; then \
	    echo "the abstract check passed a view with $(ABSTRACT_CASE_PORT)'s setup scaled"; exit 1; fi
	@grep "^ABSTRACT FAIL" $(ABSTRACT_CASE)/report.txt
	@grep -q "^ABSTRACT FAIL: $(ABSTRACT_CASE_PORT) setup" $(ABSTRACT_CASE)/report.txt || \
	    { echo "missed: $(ABSTRACT_CASE_PORT)"; exit 1; }
	@echo "the abstract check failed the view with the planted fault on $(ABSTRACT_CASE_PORT)"
