# ----------------------------------------------------------------------------
# r1_4.mk : revision 1.4, the 1.2 netlist in a shorter outline
# ----------------------------------------------------------------------------
# Included by the Makefile after r1_3.mk. The stage rules of release 1.0 run
# in a second make under the level's wrapper, with the tree and the closing
# ECO round of revision 1.2, the round run twice. Synthesis is that of 1.2,
# without the wrapper.

R14        ?= build/r1_4
R14_RTL    := $(R12_RTL)
R14_FINAL  := 6_4_eco
R14_INPUTS := flow/r1_4/level.tcl flow/r1_4/settings.tcl
R14_FLOORPLAN_INPUTS := flow/r1_4/floorplan.tcl views/chukar_bfn.lef
R14_MAKE    = $(MAKE) --no-print-directory BUILD=$(R14) RTL_FILES="$(R14_RTL)" FINAL=$(R14_FINAL) \
                  CTS_SCRIPT=flow/r1_2/cts.tcl CTS_SETTINGS=flow/r1_2/clock_settings.tcl \
                  STAGE_WRAPPER=flow/r1_4/level.tcl STAGE_INPUTS="$(R14_INPUTS)" \
                  FLOORPLAN_INPUTS="$(R14_FLOORPLAN_INPUTS)" SYNTH_WRAPPER= SYNTH_INPUTS=
R14_CONFIG := signoff/$(DESIGN)_r1_4.toml
R14_SIGNOFF := build/signoff/$(DESIGN)_r1_4

.PHONY: r1-4-arrival r1-4-synth r1-4-floorplan r1-4-place r1-4-cts r1-4-route r1-4-final r1-4-views r1-4-views-commit \
        r1-4-maps r1-4-check-floorplan r1-4-check-pins r1-4-check-pins-case r1-4-check-floorplan-case \
        r1-4-power-sources r1-4-signoff-early r1-4-function r1-4-signoff r1-4-figures r1-4-pictures r1-4-census r1-4-census-final r1-4-map-pictures \
        r1-4-shift-power r1-4-shift-power-case

# ============================================================================
# Stages
# ============================================================================
# The closing round of 1.2 runs once more on the extraction of its own
# result. Its repair estimates the nets that it changes from incremental
# global routes, which read them short, so one round on 6_2_eco leaves a
# few lane endpoints short of its margin.
ifeq ($(BUILD),$(R14))
$(foreach corner,slow fast,$(eval $(call extract_rule,6_3_eco,$(corner))))

$(BUILD)/6_4_eco.odb: $(BUILD)/extract/6_3_eco/$(DESIGN)_slow.spef $(BUILD)/extract/6_3_eco/$(DESIGN)_fast.spef \
                      $(STAMPS)/eco-close.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) ECO_SOURCE=6_3_eco ECO_TARGET=6_4_eco $(call stage,flow/r1_2/eco.tcl) 2>&1 | tee $(BUILD)/logs/6_4_eco.log
endif

r1-4-synth: $(ECO)/copy.done
	$(R14_MAKE) synth
	cmp $(R14)/1_synth.v $(R12)/1_synth.v

r1-4-floorplan: $(ECO)/copy.done
	$(R14_MAKE) floorplan

r1-4-place: $(ECO)/copy.done
	$(R14_MAKE) place

r1-4-cts: $(ECO)/copy.done
	$(R14_MAKE) cts

r1-4-route: $(ECO)/copy.done
	$(R14_MAKE) route

r1-4-final: $(ECO)/copy.done
	$(R14_MAKE) eco-gds

r1-4-views: $(ECO)/copy.done
	$(R14_MAKE) eco-gds views

r1-4-views-commit: r1-4-views
	@mkdir -p views/revision_1_4
	cp $(R14)/views/$(DESIGN).lef $(R14)/views/$(DESIGN)_*.sdc $(R14)/views/$(DESIGN)_*.lib views/revision_1_4/

# ============================================================================
# Maps at placement
# ============================================================================
# Cell density by column and a trial global route of the placed block, with
# their pictures
r1-4-maps: r1-4-place
	@mkdir -p $(R14)/maps $(R14)/logs
	BUILD_DIR=$(R14) THREADS=$(THREADS) LEVEL_SETTINGS=flow/r1_4/settings.tcl \
	    $(OPENROAD) scripts/placement_maps.tcl 2>&1 | tee $(R14)/logs/maps.log

# The pictures of the run record, in 64 colours (ImageMagick)
r1-4-map-pictures: r1-4-maps
	for map in density congestion; do \
	    convert $(R14)/maps/$$map.png -colors 64 -strip doc/images/$(DESIGN)_r1_4_$$map.png || exit 1; \
	done

# ============================================================================
# Checks
# ============================================================================
# The floorplan check with the outline's own targets, and the pins against
# the release 1.0 abstract
R14_CHECK_ENV = BUILD_DIR=$(R14) THREADS=$(THREADS) SETTINGS=flow/r1_4/check_settings.tcl \
                FLOORPLAN_TARGETS=flow/r1_4/check_targets.tcl

r1-4-check-floorplan: r1-4-place
	$(R14_CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

r1-4-check-pins: r1-4-place
	$(R14_MAKE) $(R14)/3_place.def
	$(PYTHON) scripts/check_pins.py --reference views/chukar_bfn.lef --layout $(R14)/3_place.def

# A feed pin one track off its 1.0 place must be refused.
r1-4-check-pins-case: r1-4-place
	$(R14_MAKE) $(R14)/3_place.def
	@mkdir -p $(R14)/logs
	! $(PYTHON) scripts/check_pins.py --reference views/chukar_bfn.lef --layout $(R14)/3_place.def \
	    --case tests/cases/pins_moved.txt > $(R14)/logs/check_pins_case.log 2>&1
	grep "^FAIL  north feed_in_data\[12\]: x " $(R14)/logs/check_pins_case.log

# The check must refuse the 1.0 settings against the outline's targets.
r1-4-check-floorplan-case: r1-4-place
	@mkdir -p $(R14)/logs
	! BUILD_DIR=$(R14) THREADS=$(THREADS) SETTINGS=flow/settings.tcl FLOORPLAN_TARGETS=flow/r1_4/check_targets.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(R14)/logs/check_floorplan_case.log 2>&1
	grep "^FAIL  settings: starting utilization 53.0 % is the target 60.0 %" $(R14)/logs/check_floorplan_case.log

# ============================================================================
# Static drop feed points
# ============================================================================
# The chip's straps over the lower die: the VSS strap at 675 um falls off it.
r1-4-power-sources: r1-4-floorplan
	DATABASE=$(R14)/2_floorplan.odb OUTPUT=signoff/$(DESIGN)_r1_4_power.toml \
	    openroad -exit -no_init -no_splash -threads 2 scripts/power_sources.tcl

# ============================================================================
# Sign-off of revision 1.4
# ============================================================================
r1-4-signoff-early: r1-4-place
	signoff run $(R14_CONFIG) --early $(R14)/3_place.odb -j $(THREADS) --out build/signoff_early_r1_4

r1-4-function:
	signoff run $(R14_CONFIG) --only lock,design -j $(THREADS) --out build/ci/r1_4_design

r1-4-signoff: r1-4-views
	$(MAKE) --no-print-directory r1-4-check-floorplan r1-4-check-pins
	$(PYTHON) tests/scan/run_shift.py --odb $(R14)/$(R14_FINAL).odb --chains $(R14)/scan_chains.txt --threads 4 \
	    --work $(R14)/scan_shift
	signoff run $(R14_CONFIG) -j $(THREADS) --out $(R14_SIGNOFF)
	$(MAKE) --no-print-directory r1-4-figures
	$(MAKE) --no-print-directory r1-4-arrival

r1-4-arrival:
	@status=0; $(PYTHON) scripts/check_arrival.py --log $(R14_FIG_DIR)/integration_slow.log \
	    --mean-max 2.3 --spread-max 0.40 || status=1; \
	$(PYTHON) scripts/pending_row.py --key $(DESIGN)_r1_4-arrival --status $$status

# ============================================================================
# Figures of the integration notes
# ============================================================================
# Clock insertion and power at each corner on the views' SPEF, the views'
# own clock reports, the clock network by part with sign-off's parasitics and
# workload, the tree at its stage, and the largest change of each timing
# model against revision 1.2.
R14_FIGURES  := runs/r1_4_figures.txt
R14_FIG_DIR  := $(R14)/figures
R14_FIG_ENV   = DATABASE=$(R14)/$(R14_FINAL).odb CHAINS=$(R14)/scan_chains.txt THREADS=4
R14_SHARED    = openroad -exit -no_init -no_splash -threads 4

r1-4-figures: $(R14_SIGNOFF)/report.json
	@mkdir -p $(R14_FIG_DIR)
	for corner in slow typ fast; do \
	    $(R14_FIG_ENV) CORNER=$$corner SPEF=$(R14)/views/$(DESIGN)_$$corner.spef \
	        $(R14_SHARED) scripts/integration_figures.tcl > $(R14_FIG_DIR)/integration_$$corner.log || exit 1; \
	done
	$(R14_FIG_ENV) CORNER=typ SPEF=$(R14_SIGNOFF)/parasitics/typ_1p20V_25C.spef ACTIVITY=$(R14_SIGNOFF)/activity/activity.tcl \
	    $(R14_SHARED) scripts/clock_figures.tcl > $(R14_FIG_DIR)/clock_typ.log
	DATABASE=$(R14)/4_cts.odb CORNER=slow $(R14_SHARED) scripts/clock_figures.tcl > $(R14_FIG_DIR)/cts_slow.log
	for mode in func shift; do for corner in slow typ fast; do \
	    $(PYTHON) scripts/liberty_difference.py \
	        --pair views/revision_1_2/$(DESIGN)_$${mode}_$$corner.lib=$(R14)/views/$(DESIGN)_$${mode}_$$corner.lib \
	        > $(R14_FIG_DIR)/liberty_$${mode}_$$corner.log || exit 1; \
	done; done
	{ echo "Figures of revision 1.4 (generated by make r1-4-figures; do not edit)"; \
	  echo "run: commit $$(git rev-parse --short HEAD), $$(date -u +%F), build folder $(R14) of the checkout"; \
	  for corner in slow typ fast; do \
	      echo; echo "== integration, $$corner"; \
	      grep -E '^(clock|power) ' $(R14_FIG_DIR)/integration_$$corner.log || exit 1; \
	  done; \
	  for corner in slow typ fast; do \
	      echo; echo "== clock insertion of the views, 0.15 ns slew and no driver, $$corner"; \
	      cat $(R14)/views/reports/clock_func_$$corner.rpt || exit 1; \
	  done; \
	  echo; echo "== clock network, typical, sign-off parasitics and workload"; \
	  grep -E '^(figures|tree|arrival|power) ' $(R14_FIG_DIR)/clock_typ.log || exit 1; \
	  echo; echo "== tree at its stage, slow, flow estimate"; \
	  grep -E '^(figures|tree|arrival) ' $(R14_FIG_DIR)/cts_slow.log || exit 1; \
	  for mode in func shift; do for corner in slow typ fast; do \
	      echo; echo "== timing model change from 1.2, $$mode $$corner"; cat $(R14_FIG_DIR)/liberty_$${mode}_$$corner.log; \
	  done; done; \
	} > $(R14_FIGURES).tmp
	mv $(R14_FIGURES).tmp $(R14_FIGURES)
	cat $(R14_FIGURES)

$(R14_SIGNOFF)/report.json:
	@echo "run make r1-4-signoff first"; exit 1

# ============================================================================
# Pictures
# ============================================================================
r1-4-pictures: $(ECO)/copy.done
	$(R14_MAKE) pictures

# ============================================================================
# Timing census of revision 1.2 for the plan
# ============================================================================
r1-4-census:
	@mkdir -p $(R14)/census
	CORNER=fast OUT_DIR=$(R14)/census $(R14_SHARED) scripts/census.tcl > $(R14)/census/census_fast.log
	CORNER=slow OUT_DIR=$(R14)/census $(R14_SHARED) scripts/census.tcl > $(R14)/census/census_slow.log
	cat $(R14)/census/census.rst

# The same classes on the final 1.4 database, against its own sign-off
R14_CENSUS_ENV = DATABASE=$(R14)/$(R14_FINAL).odb REPORT=$(R14_SIGNOFF)/report.json OUT_DIR=$(R14)/census_final

r1-4-census-final: $(R14_SIGNOFF)/report.json
	@mkdir -p $(R14)/census_final
	$(R14_CENSUS_ENV) CORNER=fast SPEF=$(R14)/views/$(DESIGN)_fast.spef $(R14_SHARED) scripts/census.tcl \
	    > $(R14)/census_final/census_fast.log
	$(R14_CENSUS_ENV) CORNER=slow SPEF=$(R14)/views/$(DESIGN)_slow.spef $(R14_SHARED) scripts/census.tcl \
	    > $(R14)/census_final/census_slow.log
	grep -E '^(sign-off|class) ' $(R14)/census_final/census_slow.log

# ============================================================================
# Shift power from a simulated pattern
# ============================================================================
# Random data through all eight chains for 2,000 shift cycles after a fill,
# zero delay, read back at each corner beside the vectorless estimate.
R14_SHIFT_DIR := $(R14)/shift_power
R14_SHIFT_ENV  = DATABASE=$(R14)/$(R14_FINAL).odb ACTIVITY=$(R14_SHIFT_DIR)/simulation/shift.vcd THREADS=4

r1-4-shift-power: r1-4-views
	@mkdir -p $(R14_SHIFT_DIR)
	$(PYTHON) tests/scan/shift_activity.py --odb $(R14)/$(R14_FINAL).odb --chains $(R14)/scan_chains.txt \
	    --work $(R14_SHIFT_DIR)/simulation --window 2000 --threads 4 > $(R14_SHIFT_DIR)/shift_activity.log
	for corner in slow typ fast; do \
	    $(R14_SHIFT_ENV) CORNER=$$corner SPEF=$(R14)/views/$(DESIGN)_$$corner.spef \
	        $(R14_SHARED) scripts/shift_power.tcl > $(R14_SHIFT_DIR)/shift_power_$$corner.log || exit 1; \
	done
	grep -E '^(window|toggles) ' $(R14_SHIFT_DIR)/shift_activity.log
	grep -hE '^(power|annotation) ' $(R14_SHIFT_DIR)/shift_power_slow.log \
	    $(R14_SHIFT_DIR)/shift_power_typ.log $(R14_SHIFT_DIR)/shift_power_fast.log

# A dump read under the wrong scope must be refused
r1-4-shift-power-case: r1-4-shift-power
	! $(R14_SHIFT_ENV) CORNER=typ SPEF=$(R14)/views/$(DESIGN)_typ.spef SCOPE=scan_shift_tb/dut \
	    $(R14_SHARED) scripts/shift_power.tcl > $(R14_SHIFT_DIR)/shift_power_case.log 2>&1
	grep "of the cell-driven nets annotated from .*, below 99.9 %" $(R14_SHIFT_DIR)/shift_power_case.log
