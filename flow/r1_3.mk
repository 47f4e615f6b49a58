# ----------------------------------------------------------------------------
# r1_3.mk : revision 1.3, the 150 MHz grade
# ----------------------------------------------------------------------------
# Included by the Makefile after r1_2.mk. The stage rules of release 1.0 run
# in a second make under the grade's wrapper, with the tree of revision 1.2.

R13        ?= build/r1_3
R13_RTL    := $(R12_RTL)
R13_FINAL  := 6_3_eco
R13_INPUTS := flow/r1_3/stage.tcl flow/r1_3/settings.tcl constraints/r1_3/func.sdc
R13_MAKE    = $(MAKE) --no-print-directory BUILD=$(R13) RTL_FILES="$(R13_RTL)" FINAL=$(R13_FINAL) \
                  CTS_SCRIPT=flow/r1_2/cts.tcl CTS_SETTINGS=flow/r1_2/clock_settings.tcl \
                  STAGE_WRAPPER=flow/r1_3/stage.tcl STAGE_INPUTS="$(R13_INPUTS)" \
                  PLACE_AFTER=flow/r1_3/place_repair.tcl VIEWS_SDC_AFTER=flow/r1_3/views_sdc.tcl
R13_CONFIG := signoff/$(DESIGN)_r1_3.toml
R13_SIGNOFF := build/signoff/$(DESIGN)_r1_3

.PHONY: r1-3-synth r1-3-place r1-3-cts r1-3-route r1-3-final r1-3-views r1-3-views-commit r1-3-signoff \
        r1-3-function

# ============================================================================
# Stages
# ============================================================================
r1-3-synth: $(ECO)/copy.done
	$(R13_MAKE) synth

r1-3-place: $(ECO)/copy.done
	$(R13_MAKE) place

r1-3-cts: $(ECO)/copy.done
	$(R13_MAKE) cts

r1-3-route: $(ECO)/copy.done
	$(R13_MAKE) route

r1-3-final: $(ECO)/copy.done
	$(R13_MAKE) eco-gds

r1-3-views: $(ECO)/copy.done
	$(R13_MAKE) eco-gds views

r1-3-views-commit: r1-3-views
	@mkdir -p views/revision_1_3
	cp $(R13)/views/$(DESIGN).lef $(R13)/views/$(DESIGN)_*.sdc $(R13)/views/$(DESIGN)_*.lib views/revision_1_3/

# ============================================================================
# Sign-off of revision 1.3
# ============================================================================
r1-3-signoff: r1-3-views
	$(R13_MAKE) check-floorplan check-views
	$(PYTHON) tests/scan/run_shift.py --odb $(R13)/$(R13_FINAL).odb --chains $(R13)/scan_chains.txt --threads 4
	signoff run $(R13_CONFIG) -j $(THREADS) --out $(R13_SIGNOFF)

r1-3-function:
	signoff run $(R13_CONFIG) --only lock,design -j $(THREADS) --out build/ci/r1_3_design
