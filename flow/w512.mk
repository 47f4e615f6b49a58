# ----------------------------------------------------------------------------
# w512.mk : derivative W512, weight lists of 512 words
# ----------------------------------------------------------------------------
# Included by the Makefile after r1_4.mk.

W512        ?= build/w512
W512_COPY   := $(W512)/src
W512_STAMPS := $(W512)/stamps
W512_PATCHES := eco/rtl.patch eco/bench.patch w512/rtl.patch w512/bench.patch
W512_CONFIG := signoff/$(DESIGN)_w512.toml
W512_RTL    := $(addprefix $(W512_COPY)/,$(RTL_FILES))
W512_FINAL  := 6_3_eco
W512_SRAMS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
W512_INPUTS := flow/w512/level.tcl flow/w512/settings.tcl
W512_FLOORPLAN_INPUTS := flow/w512/floorplan.tcl views/chukar_bfn.lef
W512_CTS_INPUTS := flow/r1_2/cts.tcl flow/r1_2/clock_settings.tcl flow/w512/clock_settings.tcl
W512_MAKE    = $(MAKE) --no-print-directory BUILD=$(W512) RTL_FILES="$(W512_RTL)" FINAL=$(W512_FINAL) \
                   SRAMS="$(W512_SRAMS)" CTS_SCRIPT=flow/w512/cts.tcl CTS_SETTINGS="$(W512_CTS_INPUTS)" \
                   STAGE_WRAPPER=flow/w512/level.tcl STAGE_INPUTS="$(W512_INPUTS)" \
                   FLOORPLAN_INPUTS="$(W512_FLOORPLAN_INPUTS)"

.PHONY: w512-arrival w512-copy w512-model-test w512-function w512-reset-check w512-synth w512-floorplan w512-place w512-cts \
        w512-route w512-final w512-views w512-check-floorplan w512-check-floorplan-case \
        w512-maps w512-map-pictures w512-census w512-views-commit w512-pictures \
        w512-power-sources w512-signoff-early w512-mutants w512-signoff w512-figures w512-census-final \
        w512-reference-power

# The copy keeps its stamps in the level's folder.
define w512_stamp
$(W512_STAMPS)/$(1).sha256: $(2) FORCE
	+@mkdir -p $$(@D)
	+@sha256sum $(2) > $$@.$$$$$$$$.tmp; \
	if cmp -s $$@.$$$$$$$$.tmp $$@; then rm $$@.$$$$$$$$.tmp; else mv -f $$@.$$$$$$$$.tmp $$@; echo "stamp: $(1) inputs changed"; fi
endef

# ============================================================================
# Patched copy
# ============================================================================
# The release 1.0 sources with the patches of revision 1.1 and of W512. The
# cases of the copy are generated there from its model, since every weight
# list changes with the wider fields.
w512-copy: $(W512)/copy.done

$(eval $(call w512_stamp,w512-copy,design.json $(RTL_FILES) tb/chukar_bfn_tb.sv model/chukar_model.py \
                             model/test_chukar_model.py $(wildcard tests/cases/*) $(wildcard tests/reset/*) \
                             $(W512_PATCHES)))

$(W512)/copy.done: $(W512_STAMPS)/w512-copy.sha256
	rm -rf $(W512_COPY)
	mkdir -p $(W512_COPY)/tests
	cp -r rtl tb model design.json $(W512_COPY)/
	cp -r tests/cases tests/reset $(W512_COPY)/tests/
	for patch in $(W512_PATCHES); do \
	    test -s $$patch || continue; \
	    patch -d $(W512_COPY) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(W512_COPY) && $(PYTHON) tests/cases/generate.py
	touch $@

# ============================================================================
# Checks of the patched copy
# ============================================================================
w512-model-test: $(W512)/copy.done
	cd $(W512_COPY) && $(PYTHON) -m pytest -q -p no:cacheprovider model

w512-function: $(W512)/copy.done
	signoff run $(W512_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/w512_function

# The reset check of the copy, which must also fail on each of its mutants
w512-reset-check: $(W512)/copy.done
	$(W512_COPY)/tests/reset/run_reset_xcheck.sh
	$(W512_COPY)/tests/reset/run_reset_xcheck.sh --mutate; test $$? -eq 1
	$(W512_COPY)/tests/reset/run_reset_xcheck.sh --mutate=credits; test $$? -eq 1

# ============================================================================
# Stages
# ============================================================================
# The stage rules of release 1.0 in a second make under the level's wrapper,
# with the tree and the closing ECO round of revision 1.2
w512-synth: $(W512)/copy.done
	$(W512_MAKE) synth

w512-floorplan: $(W512)/copy.done
	$(W512_MAKE) floorplan

w512-place: $(W512)/copy.done
	$(W512_MAKE) place

w512-cts: $(W512)/copy.done
	$(W512_MAKE) cts

w512-route: $(W512)/copy.done
	$(W512_MAKE) route

w512-final: $(W512)/copy.done
	$(W512_MAKE) eco-gds

w512-views: $(W512)/copy.done
	$(W512_MAKE) eco-gds views

# ============================================================================
# Checks
# ============================================================================
# The floorplan check with the level's own targets, the west corridor among them
W512_CHECK_ENV = BUILD_DIR=$(W512) THREADS=$(THREADS) SETTINGS=flow/w512/check_settings.tcl \
                 FLOORPLAN_TARGETS=flow/w512/check_targets.tcl

w512-check-floorplan: w512-place
	$(W512_CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# Settings without the west corridor must be refused.
w512-check-floorplan-case: w512-place
	@mkdir -p $(W512)/logs
	! BUILD_DIR=$(W512) THREADS=$(THREADS) SETTINGS=tests/cases/settings_w512_no_corridor.tcl \
	    FLOORPLAN_TARGETS=flow/w512/check_targets.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(W512)/logs/check_floorplan_case.log 2>&1
	grep "^FAIL  settings: west offset 0.00 um is the target 24.00 um" $(W512)/logs/check_floorplan_case.log
	grep "^FAIL  pin clk on west Metal3, wanted west Metal3 within the band$$" $(W512)/logs/check_floorplan_case.log

# ============================================================================
# Maps at placement
# ============================================================================
# Cell density by column and a trial global route of the placed block, with
# their pictures
w512-maps: w512-place
	@mkdir -p $(W512)/maps $(W512)/logs
	BUILD_DIR=$(W512) THREADS=$(THREADS) LEVEL_SETTINGS=flow/w512/settings.tcl \
	    $(OPENROAD) scripts/placement_maps.tcl 2>&1 | tee $(W512)/logs/maps.log

# The pictures of the run record, in 64 colours (ImageMagick)
w512-map-pictures: w512-maps
	for map in density congestion; do \
	    convert $(W512)/maps/$$map.png -colors 64 -strip doc/images/$(DESIGN)_w512_$$map.png || exit 1; \
	done

# ============================================================================
# Timing census
# ============================================================================
# The path classes that W512 changes, on the final 1.2 database as its
# sign-off timed it, and on the final W512 database against its own.
W512_CENSUS_SHARED = openroad -exit -no_init -no_splash -threads 4

w512-census:
	@mkdir -p $(R12)/census_w512
	for corner in slow fast; do \
	    CORNER=$$corner OUT_DIR=$(R12)/census_w512 $(W512_CENSUS_SHARED) scripts/census_w512.tcl \
	        > $(R12)/census_w512/$$corner.log || exit 1; \
	done
	cat $(R12)/census_w512/census_w512_slow.txt $(R12)/census_w512/census_w512_fast.txt

# ============================================================================
# Views
# ============================================================================
w512-views-commit: w512-views
	@mkdir -p views/w512
	cp $(W512)/views/$(DESIGN).lef $(W512)/views/$(DESIGN)_*.sdc $(W512)/views/$(DESIGN)_*.lib views/w512/

w512-pictures: $(W512)/copy.done
	$(W512_MAKE) pictures

# ============================================================================
# Static drop feed points
# ============================================================================
w512-power-sources: w512-floorplan
	DATABASE=$(W512)/2_floorplan.odb OUTPUT=signoff/$(DESIGN)_w512_power.toml \
	    openroad -exit -no_init -no_splash -threads 2 scripts/power_sources.tcl

# ============================================================================
# Sign-off of W512
# ============================================================================
W512_SIGNOFF := build/signoff/$(DESIGN)_w512

w512-signoff-early: w512-place
	signoff run $(W512_CONFIG) --early $(W512)/3_place.odb -j $(THREADS) --out build/signoff_early_w512

w512-mutants: $(W512)/copy.done
	signoff run $(W512_CONFIG) --only coverage,mutants -j $(THREADS) --out build/ci/w512_mutants

w512-signoff: w512-views
	$(MAKE) --no-print-directory w512-check-floorplan w512-model-test w512-reset-check
	$(PYTHON) tests/scan/run_shift.py --odb $(W512)/$(W512_FINAL).odb --chains $(W512)/scan_chains.txt --threads 4 \
	    --work $(W512)/scan_shift
	signoff run $(W512_CONFIG) -j $(THREADS) --out $(W512_SIGNOFF)
	$(MAKE) --no-print-directory w512-arrival

# ============================================================================
# Figures of the integration notes
# ============================================================================
# Clock insertion and vectorless power at each corner on the views' SPEF,
# the views' own clock reports, the clock network by part with sign-off's
# parasitics at both workloads, the tree at its stage, the largest change
# of each timing model against revision 1.2, and the sign-off power at the
# 1.0 workload over its whole run, as 1.2 was measured, from a copy of the
# configuration that names that run.
W512_FIGURES  := runs/w512_figures.txt
W512_FIG_DIR  := $(W512)/figures
W512_FIG_ENV   = DATABASE=$(W512)/$(W512_FINAL).odb CHAINS=$(W512)/scan_chains.txt THREADS=4 LEVEL_SETTINGS=flow/w512/settings.tcl
W512_SHARED    = openroad -exit -no_init -no_splash -threads 4
W512_POWER_1_0 := build/signoff/$(DESIGN)_w512_workload_1_0

w512-figures: $(W512_SIGNOFF)/report.json
	@mkdir -p $(W512_FIG_DIR)
	sed -e 's/^name = "$(DESIGN)_w512"$$/name = "$(DESIGN)_w512_workload_1_0"/' \
	    -e 's/^workload = "test=workload_w512"$$/workload = "test=workload"/' \
	    -e '/^from_ns  = "window_start_ns"$$/d' -e '/^to_ns    = "window_end_ns"$$/d' $(W512_CONFIG) > $(W512)/power_1_0.toml
	test $$(diff $(W512_CONFIG) $(W512)/power_1_0.toml | grep -c '^<') -eq 4
	signoff run $(W512)/power_1_0.toml --only power -j $(THREADS) --out $(W512_POWER_1_0)
	for corner in slow typ fast; do \
	    $(W512_FIG_ENV) CORNER=$$corner SPEF=$(W512)/views/$(DESIGN)_$$corner.spef \
	        $(W512_SHARED) scripts/integration_figures.tcl > $(W512_FIG_DIR)/integration_$$corner.log || exit 1; \
	done
	for run in $(W512_SIGNOFF) $(W512_POWER_1_0); do \
	    $(W512_FIG_ENV) CORNER=typ SPEF=$(W512_SIGNOFF)/parasitics/typ_1p20V_25C.spef ACTIVITY=$$run/activity/activity.tcl \
	        $(W512_SHARED) scripts/clock_figures.tcl > $(W512_FIG_DIR)/clock_typ_$$(basename $$run).log || exit 1; \
	done
	DATABASE=$(W512)/4_cts.odb CORNER=slow LEVEL_SETTINGS=flow/w512/settings.tcl $(W512_SHARED) scripts/clock_figures.tcl \
	    > $(W512_FIG_DIR)/cts_slow.log
	for mode in func shift; do for corner in slow typ fast; do \
	    $(PYTHON) scripts/liberty_difference.py \
	        --pair views/revision_1_2/$(DESIGN)_$${mode}_$$corner.lib=$(W512)/views/$(DESIGN)_$${mode}_$$corner.lib \
	        > $(W512_FIG_DIR)/liberty_$${mode}_$$corner.log || exit 1; \
	done; done
	{ echo "Figures of W512 (generated by make w512-figures; do not edit)"; \
	  echo "run: commit $$(git rev-parse --short HEAD), $$(date -u +%F), build folder $(W512) of the checkout"; \
	  for corner in slow typ fast; do \
	      echo; echo "== integration, $$corner"; \
	      grep -E '^(clock|power) ' $(W512_FIG_DIR)/integration_$$corner.log || exit 1; \
	  done; \
	  for corner in slow typ fast; do \
	      echo; echo "== clock insertion of the views, 0.15 ns slew and no driver, $$corner"; \
	      cat $(W512)/views/reports/clock_func_$$corner.rpt || exit 1; \
	  done; \
	  echo; echo "== sign-off power at the 1.0 workload, typical"; \
	  grep -oE '"(power_mw|clock_power_mw)": [-0-9.e+]+' $(W512_POWER_1_0)/report.json || exit 1; \
	  for run in $(W512_SIGNOFF) $(W512_POWER_1_0); do \
	      echo; echo "== clock network, typical, sign-off parasitics, activity of $$run"; \
	      grep -E '^(figures|tree|arrival|power) ' $(W512_FIG_DIR)/clock_typ_$$(basename $$run).log || exit 1; \
	  done; \
	  echo; echo "== tree at its stage, slow, flow estimate"; \
	  grep -E '^(figures|tree|arrival) ' $(W512_FIG_DIR)/cts_slow.log || exit 1; \
	  for mode in func shift; do for corner in slow typ fast; do \
	      echo; echo "== timing model change from 1.2, $$mode $$corner"; cat $(W512_FIG_DIR)/liberty_$${mode}_$$corner.log; \
	  done; done; \
	} > $(W512_FIGURES).tmp
	mv $(W512_FIGURES).tmp $(W512_FIGURES)
	cat $(W512_FIGURES)

$(W512_SIGNOFF)/report.json:
	@echo "run make w512-signoff first"; exit 1

# Register arrival targets of W512, at slow on the views' parasitics
w512-arrival:
	@mkdir -p $(W512_FIG_DIR)
	$(W512_FIG_ENV) CORNER=slow SPEF=$(W512)/views/$(DESIGN)_slow.spef \
	    $(W512_SHARED) scripts/integration_figures.tcl > $(W512_FIG_DIR)/arrival_slow.log
	@status=0; $(PYTHON) scripts/check_arrival.py --log $(W512_FIG_DIR)/arrival_slow.log \
	    --mean-min 1.986 --mean-max 2.186 --spread-max 0.40 || status=1; \
	$(PYTHON) scripts/pending_row.py --key $(DESIGN)_w512-arrival --status $$status

# The path classes at sign-off against the same classes of 1.2
w512-census-final: $(W512_SIGNOFF)/report.json
	@mkdir -p $(W512)/census_final
	for corner in slow fast; do \
	    DATABASE=$(W512)/$(W512_FINAL).odb SPEF=$(W512)/views/$(DESIGN)_$$corner.spef REPORT=$(W512_SIGNOFF)/report.json \
	    LEVEL_SETTINGS=flow/w512/settings.tcl CORNER=$$corner OUT_DIR=$(W512)/census_final \
	        $(W512_SHARED) scripts/census_w512.tcl > $(W512)/census_final/$$corner.log || exit 1; \
	done
	cat $(W512)/census_final/census_w512_slow.txt $(W512)/census_final/census_w512_fast.txt

# The sign-off power of 1.2 over the measurement window of its workload run,
# the condition in which the W512 power goals are judged
w512-reference-power: $(R12_SIGNOFF)/report.json
	sed -e 's/^name = "$(DESIGN)_r1_2"$$/name = "$(DESIGN)_r1_2_window"/' $(R12_CONFIG) > $(R12)/power_window.toml
	printf '\n[power]\nworkload = "test=workload"\nfrom_ns  = "window_start_ns"\nto_ns    = "window_end_ns"\n' \
	    >> $(R12)/power_window.toml
	signoff run $(R12)/power_window.toml --only power -j $(THREADS) --out build/signoff/$(DESIGN)_r1_2_window
	grep -oE '"(power_mw|clock_power_mw|macro_power_mw)": [-0-9.e+]+' build/signoff/$(DESIGN)_r1_2_window/report.json
