# continuous integration and sign-off
SIGNOFF_CONFIG = signoff/hawkfish_dsc.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions,frozen

.PHONY: ci model-test cases function-check early-check layout-check signoff signoff-own

model-test:
	python3 -m unittest discover -s model -t .

cases:
	python3 model/generate_cases.py

# sign-off exits 0 on PASS, OPEN and PARTIAL, and 1 on a failure that signoff/pending does not list
function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 4 --out $(BUILD)/signoff/function

early-check: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out $(BUILD)/signoff/early

layout-check: functional
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j 8 --out $(BUILD)/signoff/layout

ci:
	scripts/ci_steps.sh model-test function-check synth equivalence-synth functional-patch-case functional layout-check \
	    check-floorplan check-floorplan-case equivalence-final scan-stitch-case overrun-register-rows

# the whole sign-off, then the project's own checks on the same layout
# A release gives SIGNOFF_FLAGS=--release, under which nothing may be open.
SIGNOFF_FLAGS ?=
signoff: functional abstract-views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-own

signoff-own:
	scripts/ci_steps.sh scan-shift scan-shift-case reset-state reset-state-netlist clock-tree clock-tree-case \
	    scan-stitch-case equivalence-final equivalence-fault check-floorplan check-floorplan-case shift-ir shift-ir-case \
	    decap-report decap-report-case mbist-fault mbist-fault-netlist mbist-fault-case overrun-checks overrun-register-rows eco-rtl-check eco-rtl-check-case functional-patch-case \
	    frozen-except-check frozen-except-check-case bench-netlist
