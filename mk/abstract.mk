# abstracts of the routed block for the chip top, and their comparison with the flat block
ABSTRACT_VIEWS_DIR = $(BUILD)/handoff
ABSTRACT_WORK = $(BUILD)/abstract
ABSTRACT_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
ABSTRACT_DEF ?= $(LAYOUT_RESULTS)/6_final.def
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

# the planted fault in shift: the clock-to-output arc of chain 5, in stagger group 1, scaled by 1.5
ABSTRACT_SHIFT_CASE_PORT = scan_out[5]
ABSTRACT_SHIFT_CASE_ARC = rising_edge
ABSTRACT_SHIFT_CASE_SCALE = 1.5

# parasitics of a corner: nominal at typ, the scaled copies at slow and fast
abstract_spef = $(ABSTRACT_PARASITICS)/hawkfish_dsc$(patsubst %_typ,%,_$(1)).spef

# A session's log is kept, and shown in part when the session fails.
define abstract_session
$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: abstract-views abstract-check abstract-check-case abstract-check-shift-case abstract-lef-case \
    abstract-update-views

abstract-views: $(ABSTRACT_VIEWS)

$(call abstract_spef,typ) $(call abstract_spef,slow) $(call abstract_spef,fast) &: $(LAYOUT_RESULTS)/6_final.gds \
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

$(ABSTRACT_LEF): $(LAYOUT_RESULTS)/6_final.gds scripts/abstract/abstract_lef.tcl scripts/abstract/session.tcl \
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

# the built views against the routed database, which sign-off's rebuilt check holds to the committed ones
ABSTRACT_CHECK_VIEWS = $(ABSTRACT_VIEWS_DIR)
ABSTRACT_CHECK_LEF = $(ABSTRACT_LEF)
ABSTRACT_FLAT_INPUTS = $(ABSTRACT_ODB) $(wildcard $(ABSTRACT_SIGNOFF_SPEF)/*.spef) scripts/abstract/port_slacks.tcl \
    scripts/abstract/session.tcl $(SDC_FILES)
ABSTRACT_WRAPPER_INPUTS = $(ABSTRACT_CHECK_LEF) scripts/abstract/wrapper_slacks.tcl scripts/abstract/session.tcl $(SDC_FILES)

# flat port timing of a mode and corner on the routed database with sign-off's parasitics: setup
# slow, hold fast
define abstract_flat
@mkdir -p $(ABSTRACT_CHECK)
@test -d $(ABSTRACT_SIGNOFF_SPEF) || { echo "no sign-off parasitics in $(ABSTRACT_SIGNOFF_SPEF)"; exit 1; }
$(call abstract_session,ABSTRACT_MODE=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_SIDE=$(if $(filter slow,$(2)),max,min) \
    ABSTRACT_SIGNOFF_SPEF=$(ABSTRACT_SIGNOFF_SPEF) ABSTRACT_PORTS=$@ $(ABSTRACT_RUN) scripts/abstract/port_slacks.tcl,$(@:.tsv=.log))
endef

# the block as a black box in a wrapper of port registers: mode, corner, flat table, view
define abstract_wrapper
$(call abstract_session,ABSTRACT_MODE=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_SIDE=$(if $(filter slow,$(2)),max,min) \
    ABSTRACT_PORTS=$(3) ABSTRACT_LIBERTY=$(4) ABSTRACT_LEF=$(ABSTRACT_CHECK_LEF) ABSTRACT_WRAPPER=$(@:.tsv=.v) \
    ABSTRACT_SLACKS=$@ $(ABSTRACT_RUN) scripts/abstract/wrapper_slacks.tcl,$(@:.tsv=.log))
endef

$(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv: $(ABSTRACT_CHECK)/flat_%.tsv: $(ABSTRACT_FLAT_INPUTS)
	$(call abstract_flat,func,$*)

$(ABSTRACT_CHECK)/shift_flat_slow.tsv $(ABSTRACT_CHECK)/shift_flat_fast.tsv: $(ABSTRACT_CHECK)/shift_flat_%.tsv: \
    $(ABSTRACT_FLAT_INPUTS)
	$(call abstract_flat,shift,$*)

$(ABSTRACT_CHECK)/wrapper_slow.tsv $(ABSTRACT_CHECK)/wrapper_fast.tsv: $(ABSTRACT_CHECK)/wrapper_%.tsv: \
    $(ABSTRACT_CHECK)/flat_%.tsv $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_%.lib $(ABSTRACT_WRAPPER_INPUTS)
	$(call abstract_wrapper,func,$*,$<,$(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_$*.lib)

$(ABSTRACT_CHECK)/shift_wrapper_slow.tsv $(ABSTRACT_CHECK)/shift_wrapper_fast.tsv: $(ABSTRACT_CHECK)/shift_wrapper_%.tsv: \
    $(ABSTRACT_CHECK)/shift_flat_%.tsv $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_%.lib $(ABSTRACT_WRAPPER_INPUTS)
	$(call abstract_wrapper,shift,$*,$<,$(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_$*.lib)

# Both modes are compared, each into its own report, before the target fails on either.
abstract-check: $(foreach table,flat wrapper shift_flat shift_wrapper,$(ABSTRACT_CHECK)/$(table)_slow.tsv \
    $(ABSTRACT_CHECK)/$(table)_fast.tsv)
	status=0; \
	tclsh scripts/abstract/compare_slacks.tcl $(ABSTRACT_CHECK) $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_slow.lib \
	    $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_fast.lib func | tee $(ABSTRACT_CHECK)/report.txt || status=1; \
	tclsh scripts/abstract/compare_slacks.tcl $(ABSTRACT_CHECK) $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_slow.lib \
	    $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_fast.lib shift | tee $(ABSTRACT_CHECK)/shift_report.txt || status=1; \
	exit $$status

# the same comparison on a copy of the slow view with the planted fault
abstract-check-case: $(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv $(ABSTRACT_CHECK)/wrapper_fast.tsv \
    $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_slow.lib
	@mkdir -p $(ABSTRACT_CASE)
	tclsh scripts/abstract/scale_arc.tcl $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_slow.lib $(ABSTRACT_CASE)/hawkfish_dsc_func_slow.lib \
	    $(ABSTRACT_CASE_PORT) $(ABSTRACT_CASE_ARC) $(ABSTRACT_CASE_SCALE)
	cp $(ABSTRACT_CHECK)/flat_slow.tsv $(ABSTRACT_CHECK)/flat_fast.tsv $(ABSTRACT_CHECK)/wrapper_fast.tsv $(ABSTRACT_CASE)/
	$(call abstract_session,ABSTRACT_MODE=func ABSTRACT_CORNER=slow ABSTRACT_SIDE=max ABSTRACT_PORTS=$(ABSTRACT_CASE)/flat_slow.tsv \
	    ABSTRACT_LIBERTY=$(ABSTRACT_CASE)/hawkfish_dsc_func_slow.lib ABSTRACT_LEF=$(ABSTRACT_CHECK_LEF) \
	    ABSTRACT_WRAPPER=$(ABSTRACT_CASE)/wrapper_slow.v ABSTRACT_SLACKS=$(ABSTRACT_CASE)/wrapper_slow.tsv \
	    $(ABSTRACT_RUN) scripts/abstract/wrapper_slacks.tcl,$(ABSTRACT_CASE)/wrapper_slow.log)
	@if tclsh scripts/abstract/compare_slacks.tcl $(ABSTRACT_CASE) $(ABSTRACT_CASE)/hawkfish_dsc_func_slow.lib \
	    $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_func_fast.lib func > $(ABSTRACT_CASE)/report.txt; then \
	    echo "the abstract check passed a view with $(ABSTRACT_CASE_PORT)'s setup scaled"; exit 1; fi
	@grep "^ABSTRACT FAIL" $(ABSTRACT_CASE)/report.txt
	@grep -q "^ABSTRACT FAIL: $(ABSTRACT_CASE_PORT) setup" $(ABSTRACT_CASE)/report.txt || \
	    { echo "missed: $(ABSTRACT_CASE_PORT)"; exit 1; }
	@echo "the abstract check failed the view with the planted fault on $(ABSTRACT_CASE_PORT)"

# The shift comparison on a copy of the shift slow view with the planted fault, which must fail on
# that port's setup and on no other port.
abstract-check-shift-case: $(ABSTRACT_CHECK)/shift_flat_slow.tsv $(ABSTRACT_CHECK)/shift_flat_fast.tsv \
    $(ABSTRACT_CHECK)/shift_wrapper_fast.tsv $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_slow.lib
	@mkdir -p $(ABSTRACT_CASE)
	tclsh scripts/abstract/scale_arc.tcl $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_slow.lib \
	    $(ABSTRACT_CASE)/hawkfish_dsc_shift_slow.lib '$(ABSTRACT_SHIFT_CASE_PORT)' $(ABSTRACT_SHIFT_CASE_ARC) \
	    $(ABSTRACT_SHIFT_CASE_SCALE)
	cp $(ABSTRACT_CHECK)/shift_flat_slow.tsv $(ABSTRACT_CHECK)/shift_flat_fast.tsv $(ABSTRACT_CHECK)/shift_wrapper_fast.tsv \
	    $(ABSTRACT_CASE)/
	$(call abstract_session,ABSTRACT_MODE=shift ABSTRACT_CORNER=slow ABSTRACT_SIDE=max \
	    ABSTRACT_PORTS=$(ABSTRACT_CASE)/shift_flat_slow.tsv ABSTRACT_LIBERTY=$(ABSTRACT_CASE)/hawkfish_dsc_shift_slow.lib \
	    ABSTRACT_LEF=$(ABSTRACT_CHECK_LEF) ABSTRACT_WRAPPER=$(ABSTRACT_CASE)/shift_wrapper_slow.v \
	    ABSTRACT_SLACKS=$(ABSTRACT_CASE)/shift_wrapper_slow.tsv $(ABSTRACT_RUN) scripts/abstract/wrapper_slacks.tcl,$(ABSTRACT_CASE)/shift_wrapper_slow.log)
	@if tclsh scripts/abstract/compare_slacks.tcl $(ABSTRACT_CASE) $(ABSTRACT_CASE)/hawkfish_dsc_shift_slow.lib \
	    $(ABSTRACT_CHECK_VIEWS)/hawkfish_dsc_shift_fast.lib shift > $(ABSTRACT_CASE)/shift_report.txt; then \
	    echo "the abstract check passed a shift view with $(ABSTRACT_SHIFT_CASE_PORT)'s clock to output scaled"; exit 1; fi
	@grep "^ABSTRACT FAIL" $(ABSTRACT_CASE)/shift_report.txt
	@grep -qF "ABSTRACT FAIL: $(ABSTRACT_SHIFT_CASE_PORT) setup" $(ABSTRACT_CASE)/shift_report.txt || \
	    { echo "missed: $(ABSTRACT_SHIFT_CASE_PORT)"; exit 1; }
	@! grep "^ABSTRACT FAIL: " $(ABSTRACT_CASE)/shift_report.txt | grep -v " port checks$$" | \
	    grep -vF "ABSTRACT FAIL: $(ABSTRACT_SHIFT_CASE_PORT) setup" || { echo "failed on other ports as well"; exit 1; }
	@echo "the abstract check failed the shift view with the planted fault on $(ABSTRACT_SHIFT_CASE_PORT)"
