# continuous integration and sign-off
SIGNOFF_CONFIG = signoff/hawkfish_dsc.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions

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

layout-check: eco
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j 8 --out $(BUILD)/signoff/layout

# The model tests and sign-off's function checks run beside the layout and its checks, on threads of
# their own, and their log follows the layout's. CI fails when either part fails.
CI_FUNCTION_STEPS = model-test function-check
CI_LAYOUT_STEPS = synth equivalence-synth early-check eco layout-check check-floorplan check-floorplan-case \
    equivalence-final scan-stitch-case overrun-register-rows picture-start-checks picture-liveness full-rate \
    reset-crossing

ci:
	@mkdir -p $(BUILD)
	@scripts/ci_steps.sh $(CI_FUNCTION_STEPS) > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	    scripts/ci_steps.sh $(CI_LAYOUT_STEPS); layout=$$?; \
	    wait $$function; function_status=$$?; \
	    cat $(BUILD)/ci_function.log; \
	    echo "CI: layout steps exit $$layout, function steps exit $$function_status"; \
	    test $$layout = 0 && test $$function_status = 0

# the whole sign-off, then the project's own checks on the same layout
# A release gives SIGNOFF_FLAGS=--release, under which nothing may be open.
SIGNOFF_FLAGS ?=
signoff: eco abstract-views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-own

signoff-own:
	scripts/ci_steps.sh scan-shift scan-shift-case reset-state reset-state-netlist clock-tree clock-tree-case \
	    scan-stitch-case equivalence-final equivalence-fault check-floorplan check-floorplan-case shift-ir shift-ir-case \
	    current-density current-density-case current-density-balance-case \
	    decap-report decap-report-case mbist-fault mbist-fault-netlist mbist-fault-case overrun-checks overrun-register-rows \
	    picture-start-checks picture-liveness full-rate reset-crossing bench-netlist
