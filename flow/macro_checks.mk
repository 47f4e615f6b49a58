# ----------------------------------------------------------------------------
# macro_checks.mk : the kit's rules with the SRAM layouts in place
# ----------------------------------------------------------------------------
# Included by the Makefile. Sign-off reads the kit's SRAMs as black boxes, so
# scripts/macro_checks.py runs the kit's main and extra rules on windows cut
# around each pair of neighbouring macros, and a stricter copy of the kit's
# antenna deck on the whole GDS, of each level that it is given.

MACRO_CHECKS      := build/macro_checks
MACRO_CHECK_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_CHECK_THREADS ?= 4

macro_check_gds.chukar_bfn := build/chukar_bfn/6_2_eco.gds
macro_check_gds.eco        := build/eco/7_metal_eco.gds
macro_check_gds.r1_2       := build/r1_2/6_3_eco.gds
macro_check_gds.r1_3       := build/r1_3/6_3_eco.gds
macro_check_gds.r1_4       := build/r1_4/6_4_eco.gds
macro_check_gds.w512       := build/w512/6_3_eco.gds
macro_check_srams.w512     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Each check writes its own log. A failed check is open where signoff/pending
# lists it under macro-junctions-LEVEL or macro-antenna-LEVEL.
# The pattern rule is not declared phony, since make applies no pattern to a
# phony target; no file of that name is ever made.
.PHONY: macro-checks-cases

macro-checks-%:
	@test -n "$(macro_check_gds.$*)" || { echo "macro checks: no level $*"; exit 1; }
	@mkdir -p $(MACRO_CHECKS)/$*
	@junctions=0; antenna=0; status=0; \
	$(KLAYOUT_PY) scripts/macro_checks.py junctions --gds $(macro_check_gds.$*) --top $(DESIGN) \
	    --macros $(or $(macro_check_srams.$*),$(MACRO_CHECK_SRAMS)) --out $(MACRO_CHECKS)/$*/junctions \
	    --threads $(MACRO_CHECK_THREADS) > $(MACRO_CHECKS)/$*/junctions.txt 2>&1 || junctions=1; \
	$(KLAYOUT_PY) scripts/macro_checks.py antenna --gds $(macro_check_gds.$*) --top $(DESIGN) \
	    --out $(MACRO_CHECKS)/$*/antenna --threads $(MACRO_CHECK_THREADS) > $(MACRO_CHECKS)/$*/antenna.txt 2>&1 || antenna=1; \
	cat $(MACRO_CHECKS)/$*/junctions.txt $(MACRO_CHECKS)/$*/antenna.txt; \
	$(PYTHON) scripts/pending_row.py --key macro-junctions-$* --status $$junctions || status=1; \
	$(PYTHON) scripts/pending_row.py --key macro-antenna-$* --status $$antenna || status=1; \
	exit $$status

# Both checks must fail on their cases: two SRAMs abutting, and an SRAM input
# on a long wire with no driver or diode.
macro-checks-cases:
	@mkdir -p $(MACRO_CHECKS)/cases
	! $(KLAYOUT_PY) scripts/macro_checks.py case --case tests/cases/junction_abutting.txt \
	    --out $(MACRO_CHECKS)/cases/junction --threads 2 > $(MACRO_CHECKS)/cases/junction.txt 2>&1
	grep "^FAIL  junction .* space 0.000 um: .*M3.a" $(MACRO_CHECKS)/cases/junction.txt
	! $(KLAYOUT_PY) scripts/macro_checks.py case --case tests/cases/antenna_long_wire.txt \
	    --out $(MACRO_CHECKS)/cases/antenna --threads 2 > $(MACRO_CHECKS)/cases/antenna.txt 2>&1
	grep "^FAIL  Ant.b_Metal2 at " $(MACRO_CHECKS)/cases/antenna.txt
