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
W512_MAKE    = $(MAKE) --no-print-directory BUILD=$(W512) RTL_FILES="$(W512_RTL)" FINAL=$(W512_FINAL) \
                   SRAMS="$(W512_SRAMS)" CTS_SCRIPT=flow/r1_2/cts.tcl CTS_SETTINGS=flow/r1_2/clock_settings.tcl \
                   STAGE_WRAPPER=flow/w512/level.tcl STAGE_INPUTS="$(W512_INPUTS)" \
                   FLOORPLAN_INPUTS="$(W512_FLOORPLAN_INPUTS)"

.PHONY: w512-copy w512-model-test w512-function w512-reset-check w512-synth w512-floorplan w512-place w512-cts \
        w512-route w512-final w512-views w512-check-floorplan w512-check-floorplan-case \
        w512-maps w512-map-pictures w512-census

# The copy keeps its stamps in the level's folder.
define w512_stamp
$(W512_STAMPS)/$(1).sha256: $(2) FORCE
	+@mkdir -p $$(@D)
	+@sha256sum $(2) > $$@.tmp
	+@if cmp -s $$@.tmp $$@; then rm $$@.tmp; else mv $$@.tmp $$@; echo "stamp: $(1) inputs changed"; fi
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
