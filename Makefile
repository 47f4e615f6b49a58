# ----------------------------------------------------------------------------
# Makefile : block build from RTL to ECO'd GDS and sign-off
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

# A speed grade runs the shared stage scripts under a wrapper of its own,
# which reads its settings and constraints, and names the files that it adds
# to every stage's inputs. A stage may have steps of the grade's own after it.
STAGE_WRAPPER ?=
STAGE_INPUTS  ?=
PLACE_AFTER   ?=

# A level that keeps the netlist of another synthesizes it as that level did,
# without its own wrapper and inputs.
SYNTH_WRAPPER ?= $(STAGE_WRAPPER)
SYNTH_INPUTS  ?= $(STAGE_INPUTS)

# Files that only a level's floorplan step reads
FLOORPLAN_INPUTS ?=
stage     = $(if $(STAGE_WRAPPER),STAGE_SCRIPT=$(1) STAGE_AFTER=$(2) $(OPENROAD) $(STAGE_WRAPPER),$(OPENROAD) $(1))

# The database that sign-off reads and the views describe
FINAL    := 6_2_eco
OPENROAD  = openroad -exit -no_init -no_splash -threads $(THREADS)

# Kit files read by the flow
KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
SRAMS    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(SRAMS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
STDCELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIBS := $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(SRAMS:%=$(KIT_REF)/sg13g2_sram/lib/%_slow_1p08V_125C.lib) \
            $(SRAMS:%=$(KIT_REF)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
KIT_GDS  := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(SRAMS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)
KIT_MAP  := $(KIT_TECH)/sg13g2.map
KIT_LYP  := $(KIT_TECH)/sg13g2.lyp
FLOW_KIT := $(KIT_LEFS) $(KIT_LIBS)

.PHONY: check-arrival-cases tools tools-case all synth floorplan place check-floorplan check-floorplan-case check-outline-case signoff-early timing-table clean \
        model-test cases-check function mutants reset-check scan-check ci signoff FORCE

all: place

# ============================================================================
# Input stamps
# ============================================================================
# A stage reruns when the content of its inputs changes, not their dates,
# because a new checkout dates every file anew while the build folder is kept.
# The stamp lines also run under make -n, so that -n lists only real work.
STAMPS := $(BUILD)/stamps

# The scratch file carries the shell's process number, since levels that
# build side by side read the stamps of the shared copies at once.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	+@mkdir -p $$(@D)
	+@sha256sum $(2) > $$@.$$$$$$$$.tmp; \
	if cmp -s $$@.$$$$$$$$.tmp $$@; then rm $$@.$$$$$$$$.tmp; else mv -f $$@.$$$$$$$$.tmp $$@; echo "stamp: $(1) inputs changed"; fi
endef

FORCE:

# ============================================================================
# Stages
# ============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(eval $(call stamp,synth,design.json $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(KIT_LIBS) $(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/scan_replace.tcl flow/settings.tcl $(FLOW_KIT) $(STAGE_INPUTS) $(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,flow/place.tcl flow/scan_stitch.tcl flow/tie_share.tcl flow/scan_enable.tcl flow/wire_rc.tcl flow/settings.tcl \
                          constraints/func.sdc constraints/shift.sdc $(FLOW_KIT) $(STAGE_INPUTS) $(PLACE_AFTER)))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" $(if $(SYNTH_WRAPPER),STAGE_SCRIPT=flow/synth.tcl yosys -c $(SYNTH_WRAPPER),yosys -c flow/synth.tcl) \
	    > $(BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.rpt | head -4

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(call stage,flow/floorplan.tcl) 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/place.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(call stage,flow/place.tcl,$(PLACE_AFTER)) 2>&1 | tee $(BUILD)/logs/3_place.log

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(BUILD)/3_place.odb
	$(FLOW_ENV) SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# A settings file off the specification's utilization must be refused, so
# must one with abutting macros, and a placed block whose macros stand closer
# than the settings ask.
check-floorplan-case: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/logs
	! $(FLOW_ENV) SETTINGS=tests/cases/settings_utilization_60.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_case.log 2>&1
	grep "^FAIL  settings: starting utilization 60.0 %" $(BUILD)/logs/check_floorplan_case.log
	! $(FLOW_ENV) SETTINGS=tests/cases/settings_macro_gap_0.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_gap_case.log 2>&1
	grep "^FAIL  settings: macro gap 0.00 um at least 1.80 um" $(BUILD)/logs/check_floorplan_gap_case.log
	! $(FLOW_ENV) SETTINGS=tests/cases/settings_macro_gap_wide.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_gap_wide_case.log 2>&1
	grep "^FAIL  north row weight to feed gaps 1.92 and 1.92 um at least 3.84 um" \
	    $(BUILD)/logs/check_floorplan_gap_wide_case.log

# A core smaller than the frozen outline must stop the floorplan stage.
check-outline-case: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/logs
	! $(FLOW_ENV) SETTINGS=tests/cases/settings_core_small.tcl $(OPENROAD) flow/floorplan.tcl \
	    > $(BUILD)/logs/check_outline_case.log 2>&1
	grep "netlist does not fit the frozen outline" $(BUILD)/logs/check_outline_case.log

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

# The landing checks, each run even when an earlier one fails. The W512
# steps run beside the others, each list in turn, to keep CI near 20 minutes.
CI_STEPS = model-test cases-check function mutants reset-check place check-floorplan check-floorplan-case \
           check-outline-case \
           scan-check signoff-early eco-model-test eco-function r1-2-function r1-3-function \
           r1-4-check-floorplan r1-4-check-floorplan-case r1-4-check-pins r1-4-check-pins-case r1-4-signoff-early \
           r1-4-function tools tools-case macro-checks-cases check-arrival-cases
CI_W512_STEPS = w512-model-test w512-reset-check w512-function w512-mutants w512-place w512-check-floorplan \
                w512-check-floorplan-case w512-signoff-early w512-proofs w512-proofs-case

.PHONY: ci-main ci-w512

define ci_steps
	@passed=0; failed=0; : > $(2); \
	for step in $(1); do \
	    echo "=== $$step" >> $(2); \
	    if $(MAKE) --no-print-directory -j 1 $$step >> $(2) 2>&1; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed" >> $(2); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed" >> $(2)
endef

ci-main:
	$(call ci_steps,$(CI_STEPS),build/ci/main.log)

ci-w512:
	$(call ci_steps,$(CI_W512_STEPS),build/ci/w512.log)

# A list that stopped without its summary line counts as failed.
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -j 2 ci-main ci-w512; \
	cat build/ci/main.log build/ci/w512.log; \
	grep -h "^ci: step .* failed$$" build/ci/main.log build/ci/w512.log; \
	for log in build/ci/main.log build/ci/w512.log; do \
	    grep -q "^ci: [0-9]* passed, [0-9]* failed$$" $$log || { echo "ci: $$log has no summary"; exit 1; }; \
	done; \
	awk '/^ci: [0-9]+ passed, [0-9]+ failed$$/ { passed += $$2; failed += $$4 } \
	    END { printf "ci: %d passed, %d failed\n", passed, failed; exit (failed > 0 ? 1 : 0) }' build/ci/main.log build/ci/w512.log

include flow/backend.mk
include flow/views.mk
include eco/eco.mk
include flow/r1_2.mk
include flow/r1_3.mk
include flow/r1_4.mk
include flow/w512.mk
include tests/formal/proofs.mk
include flow/macro_checks.mk

# ============================================================================
# Flow against sign-off
# ============================================================================
# Worst slacks per mode and corner as the flow saw them at each stage (its
# estimates at the tree and global route, its extraction after routing),
# against sign-off on the routed databases. Needs the sign-off run of the
# final database first.
TIMING_RUNS := $(foreach mode,func shift, \
                   $(foreach corner,slow fast,4_cts:$(mode):$(corner):parasitics/4_cts_CORNER.spef \
                                              5_1_grt:$(mode):$(corner):parasitics/5_1_grt_CORNER.spef \
                                              6_final:$(mode):$(corner):extract/6_final/$(DESIGN)_CORNER.spef \
                                              6_1_eco:$(mode):$(corner):extract/6_1_eco/$(DESIGN)_CORNER.spef) \
                   $(foreach corner,slow typ fast,$(FINAL):$(mode):$(corner):views/$(DESIGN)_CORNER.spef))

timing-table: $(BUILD)/extract/6_1_eco/$(DESIGN)_slow.spef $(BUILD)/extract/6_1_eco/$(DESIGN)_fast.spef $(VIEWS_SPEF)
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/reports/stage_timing
	printf '%s\n' $(TIMING_RUNS) | xargs -P 4 -I RUN bash -o pipefail -c ' \
	    IFS=: read stage mode corner spef <<< "RUN"; \
	    $(FLOW_ENV) THREADS=2 STAGE=$$stage MODE=$$mode CORNER=$$corner SPEF=$(BUILD)/$$spef \
	    openroad -exit -no_init -no_splash -threads 2 flow/stage_timing.tcl \
	        > $(BUILD)/logs/stage_timing_$${stage}_$${mode}_$$corner.log 2>&1'
	# The databases before the last ECO round fail sign-off; only their
	# figures are wanted here.
	for database in 5_route 6_final 6_1_eco; do \
	    signoff run $(SIGNOFF_CONFIG) --only timing -D database=$$database -j $(THREADS) \
	        --out build/signoff/timing_$$database; \
	    test -s build/signoff/timing_$$database/report.json || exit 1; \
	done
	$(PYTHON) scripts/timing_table.py --flow $(BUILD)/reports/stage_timing \
	    --pair 4_cts=5_route=build/signoff/timing_5_route/report.json \
	    --pair 5_1_grt=5_route=build/signoff/timing_5_route/report.json \
	    --pair 6_final=6_final=build/signoff/timing_6_final/report.json \
	    --pair 6_1_eco=6_1_eco=build/signoff/timing_6_1_eco/report.json \
	    --pair $(FINAL)=$(FINAL)=build/signoff/$(DESIGN)/report.json \
	    --out runs/flow_vs_signoff.rst

# ============================================================================
# Sign-off
# ============================================================================
# The whole build from a clean checkout with its views, the project's own
# checks on the final database and the views, then the sign-off command.
# Release 1.0 comes first, with revision 1.1 by its ECO on the 1.0
# database. Revisions 1.2, 1.3 and 1.4 and derivative W512 build their own
# databases beside it, and their sign-off waits for the 1.0 database, which
# their frozen checks read. The figures of 1.2 also read the sign-off runs
# of 1.0 and 1.1, so 1.2 waits for those. Every tool runs at its level's
# pinned thread count, so the release checksums hold whichever levels run
# at once.
# Every tool is checked before the first stage, and the shared source
# copies are made before the levels start. Within a level, make runs one
# step at a time, as before.
SIGNOFF_JOBS ?= 3

.PHONY: signoff-levels level-1-0 level-1-2 level-1-3 level-1-4 level-w512 \
        level-1-0-views level-1-2-views level-1-3-views level-1-4-views level-w512-views

signoff: tools
	$(MAKE) --no-print-directory eco-copy w512-copy
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-levels

signoff-levels: level-1-0 level-1-2 level-1-3 level-1-4 level-w512 \
                level-1-0-macro-checks level-1-1-macro-checks level-1-2-macro-checks \
                level-1-3-macro-checks level-1-4-macro-checks level-w512-macro-checks

# The kit's rules with the SRAM layouts in place (flow/macro_checks.mk), on
# each level's GDS once it is built; 1.1's comes with its sign-off.
.PHONY: level-1-0-macro-checks level-1-1-macro-checks level-1-2-macro-checks level-1-3-macro-checks \
        level-1-4-macro-checks level-w512-macro-checks

level-1-0-macro-checks: level-1-0-views
	$(MAKE) --no-print-directory -j 1 macro-checks-chukar_bfn

level-1-1-macro-checks: level-1-0
	$(MAKE) --no-print-directory -j 1 macro-checks-eco

level-1-2-macro-checks: level-1-2-views
	$(MAKE) --no-print-directory -j 1 macro-checks-r1_2

level-1-3-macro-checks: level-1-3-views
	$(MAKE) --no-print-directory -j 1 macro-checks-r1_3

level-1-4-macro-checks: level-1-4-views
	$(MAKE) --no-print-directory -j 1 macro-checks-r1_4

level-w512-macro-checks: level-w512-views
	$(MAKE) --no-print-directory -j 1 macro-checks-w512

level-1-0-views:
	$(MAKE) --no-print-directory -j 1 views

level-1-2-views:
	$(MAKE) --no-print-directory -j 1 r1-2-views

level-1-3-views:
	$(MAKE) --no-print-directory -j 1 r1-3-views

level-1-4-views:
	$(MAKE) --no-print-directory -j 1 r1-4-views

level-w512-views:
	$(MAKE) --no-print-directory -j 1 w512-views

level-1-0: level-1-0-views
	$(MAKE) --no-print-directory -j 1 reset-check check-floorplan check-views check-views-cases
	$(PYTHON) tests/scan/run_shift.py --odb $(BUILD)/$(FINAL).odb --chains $(BUILD)/scan_chains.txt --threads 4 \
	    --work $(BUILD)/scan_shift
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/$(DESIGN)
	$(MAKE) --no-print-directory -j 1 eco-signoff

level-1-2: level-1-2-views level-1-0
	$(MAKE) --no-print-directory -j 1 r1-2-signoff

level-1-3: level-1-3-views level-1-0-views
	$(MAKE) --no-print-directory -j 1 r1-3-signoff

level-1-4: level-1-4-views level-1-0-views
	$(MAKE) --no-print-directory -j 1 r1-4-signoff

level-w512: level-w512-views level-1-0-views
	$(MAKE) --no-print-directory -j 1 w512-signoff

# ============================================================================
# Tools
# ============================================================================
TOOL_COMMANDS := yosys openroad signoff iverilog vvp verilator patch sha256sum klayout

tools:
	@missing=0; \
	for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; missing=1; }; \
	done; \
	$(PYTHON) -m pytest --version > /dev/null 2>&1 || { echo "tools: pytest is not installed for $(PYTHON)"; missing=1; }; \
	$(KLAYOUT_PY) -c 'import klayout.db' 2> /dev/null || { echo "tools: $(KLAYOUT_PY) has no klayout module"; missing=1; }; \
	test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "tools: no IHP SG13G2 kit under PDK_ROOT"; missing=1; }; \
	test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" || { echo "tools: no ihp-sg13g2 platform under FLOW_HOME"; missing=1; }; \
	test $$missing -eq 0 && echo "tools: all present"

# The arrival check must fail on a spread over its bound, and a project row
# must pass only a listed failure.
check-arrival-cases:
	! $(PYTHON) scripts/check_arrival.py --log tests/cases/arrival_spread_wide.log --mean-max 2.3 --spread-max 0.40
	$(PYTHON) scripts/pending_row.py --key case-listed --status 1 --pending tests/cases/pending_rows.txt
	! $(PYTHON) scripts/pending_row.py --key case-listed --status 0 --pending tests/cases/pending_rows.txt
	! $(PYTHON) scripts/pending_row.py --key case-unlisted --status 1 --pending tests/cases/pending_rows.txt

# A Python without pytest must stop the tool check.
tools-case:
	@mkdir -p build
	! $(MAKE) --no-print-directory tools PYTHON=/bin/false > build/tools_case.log 2>&1
	grep "^tools: pytest is not installed for /bin/false" build/tools_case.log

clean:
	rm -rf $(BUILD)
