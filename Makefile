# ----------------------------------------------------------------------------
# Makefile : block build from RTL to placed checkpoint
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN   ?= chukar_bfn
BUILD    ?= build/$(DESIGN)
THREADS  ?= 8
SETTINGS ?= flow/settings.tcl
PYTHON   ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_ENV  = BUILD_DIR=$(BUILD) THREADS=$(THREADS)
OPENROAD  = openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: all synth floorplan place check-floorplan check-floorplan-case signoff-early clean \
        model-test cases-check function mutants reset-check scan-check ci signoff

all: place

# ============================================================================
# Stages
# ============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/1_synth.v: $(RTL_FILES) design.json flow/synth.tcl flow/settings.tcl
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl \
	    > $(BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.rpt | head -4

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl flow/settings.tcl
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/wire_rc.tcl \
                      flow/settings.tcl constraints/func.sdc
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(BUILD)/3_place.odb
	$(FLOW_ENV) SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# A settings file off the specification's utilization must be refused.
check-floorplan-case: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/logs
	! $(FLOW_ENV) SETTINGS=tests/cases/settings_utilization_60.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_case.log 2>&1
	grep "^FAIL  settings: starting utilization 60.0 %" $(BUILD)/logs/check_floorplan_case.log

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff_early

# ============================================================================
# Verification
# ============================================================================
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases-check:
	$(PYTHON) tests/cases/generate.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out build/ci/function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out build/ci/mutants

# The reset check must pass on the RTL and fail, with exit code 1, on each mutant.
reset-check:
	tests/reset/run_reset_xcheck.sh
	tests/reset/run_reset_xcheck.sh --mutate; test $$? -eq 1
	tests/reset/run_reset_xcheck.sh --mutate=credits; test $$? -eq 1

# The shift test must pass on the placed design and fail on each kept bad case.
scan-check: $(BUILD)/3_place.odb
	$(PYTHON) tests/scan/run_shift.py --odb $(BUILD)/3_place.odb --chains $(BUILD)/scan_chains.txt --threads 4
	for c in swap cut enable; do \
	    $(PYTHON) tests/scan/run_shift.py --odb $(BUILD)/3_place.odb --chains $(BUILD)/scan_chains.txt \
	        --case tests/cases/scan_$$c.txt --expect-fail --threads 4 || exit 1; \
	done

# The landing checks, each run even when an earlier one fails
CI_STEPS = model-test cases-check function mutants reset-check place check-floorplan check-floorplan-case \
           scan-check signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include flow/backend.mk

# ============================================================================
# Sign-off
# ============================================================================
# The whole build from a clean checkout, the project's own checks on the
# final database, then the sign-off command.
signoff: eco-gds
	$(MAKE) --no-print-directory reset-check check-floorplan
	$(PYTHON) tests/scan/run_shift.py --odb $(BUILD)/6_1_eco.odb --chains $(BUILD)/scan_chains.txt --threads 4
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD)
