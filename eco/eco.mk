# ----------------------------------------------------------------------------
# eco.mk : revision 1.1 by metal-only ECO on release 1.0
# ----------------------------------------------------------------------------
# Included by the Makefile after the back end, which gives FINAL, the stamp
# macro and the kit file lists.

ECO        ?= build/eco
ECO_BASE   ?= $(BUILD)
ECO_STAMPS := $(ECO)/stamps
ECO_SOURCE := $(FINAL)
ECO_TARGET := 7_metal_eco
ECO_COPY   := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_LIBERTY := $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RTL    := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
ECO_ENV     = BUILD_DIR=$(ECO_BASE) ECO_DIR=$(ECO) ECO_SOURCE=$(ECO_SOURCE) ECO_TARGET=$(ECO_TARGET) THREADS=$(THREADS)

# The ECO keeps its stamps in its own folder, so that the views of revision
# 1.1, made by a second make with the ECO folder as its build, find them.
define eco_stamp
$(ECO_STAMPS)/$(1).sha256: $(2) FORCE
	+@mkdir -p $$(@D)
	+@sha256sum $(2) > $$@.$$$$$$$$.tmp; \
	if cmp -s $$@.$$$$$$$$.tmp $$@; then rm $$@.$$$$$$$$.tmp; else mv -f $$@.$$$$$$$$.tmp $$@; echo "stamp: $(1) inputs changed"; fi
endef

.PHONY: eco-copy eco-synth eco-changes eco-metal eco-check eco-check-cases eco-gds-1-1 eco-model-test eco-function \
        eco-reset-check eco-scan-check eco-views eco-views-commit eco-check-views eco-signoff eco-picture

# ============================================================================
# Patched copy
# ============================================================================
# The release 1.0 sources with the revision 1.1 patches, in a folder of
# their own. The bench of the copy reads its cases from there.
eco-copy: $(ECO)/copy.done

$(eval $(call eco_stamp,eco-copy,design.json $(RTL_FILES) tb/chukar_bfn_tb.sv model/chukar_model.py \
                             model/test_chukar_model.py $(wildcard tests/cases/*) $(wildcard tests/reset/*) \
                             $(ECO_PATCHES)))

$(ECO)/copy.done: $(ECO_STAMPS)/eco-copy.sha256
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model design.json $(ECO_COPY)/
	mkdir -p $(ECO_COPY)/tests
	cp -r tests/cases tests/reset $(ECO_COPY)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The release 1.0 script, so that register names match the database.
eco-synth: $(ECO)/synth/1_synth.v

# Stamped on the patched RTL itself, since the copy is made anew whenever a
# test input changes.
$(eval $(call eco_stamp,eco-synth,flow/synth.tcl flow/settings.tcl $(KIT_LIBS) $(ECO_RTL)))

$(ECO_RTL): $(ECO)/copy.done
	test -f $@

# In a folder of its own, apart from the names of a build folder
$(ECO)/synth/1_synth.v: $(ECO_STAMPS)/eco-synth.sha256
	@mkdir -p $(ECO)/logs
	BUILD_DIR=$(ECO)/synth THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl \
	    > $(ECO)/logs/1_synth.log 2>&1 || { tail -40 $(ECO)/logs/1_synth.log; exit 1; }

# ============================================================================
# Changed registers and taps
# ============================================================================
# The registers whose next state differs from release 1.0, and the nets of
# the 1.0 database that carry each tap's function.
eco-changes: $(ECO)/changes.txt $(ECO)/taps.tcl

# Spare cells exist only in the layout, and scan only after stitching.
ECO_IGNORE := --ignore 'spare_*' --ignore 'scan_out*'
ECO_EXPECT := --expect changed:beam_out_data[5]_reg --expect changed:beam_out_data[10]_reg \
              --expect new:ingest.error_seen_reg --expect new:ingest.status_error_reg

$(ECO)/changes.txt: $(ECO)/synth/1_synth.v $(ECO_BASE)/$(FINAL).v $(ECO_STAMPS)/eco-taps.sha256
	$(PYTHON) scripts/netlist_function.py --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	    --reference $(ECO_BASE)/$(FINAL).v --revised $(ECO)/synth/1_synth.v $(ECO_IGNORE) $(ECO_EXPECT) > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(eval $(call eco_stamp,eco-taps,eco/taps.txt scripts/netlist_function.py $(ECO_LIBERTY)))

# Written with the database by the last ECO round
$(ECO_BASE)/$(FINAL).v: $(ECO_BASE)/$(FINAL).odb
	test -s $@

$(ECO)/taps.tcl: $(ECO_BASE)/$(FINAL).v $(ECO_STAMPS)/eco-taps.sha256
	$(PYTHON) scripts/netlist_function.py --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	    --reference $(ECO_BASE)/$(FINAL).v --taps eco/taps.txt --tcl $@ > $(ECO)/taps.log \
	    || { cat $(ECO)/taps.log; exit 1; }
	cat $(ECO)/taps.log

# ============================================================================
# Metal ECO
# ============================================================================
eco-metal: $(ECO)/$(ECO_TARGET).odb
eco-gds-1-1: $(ECO)/$(ECO_TARGET).gds

$(eval $(call eco_stamp,eco-metal,eco/metal_eco.tcl $(BACKEND_TCL) $(FLOW_KIT)))
$(eval $(call eco_stamp,eco-stream,$(STREAM_FILES)))

$(ECO)/$(ECO_TARGET).odb: $(ECO_BASE)/$(FINAL).odb $(ECO)/taps.tcl $(ECO)/changes.txt $(ECO_STAMPS)/eco-metal.sha256
	@mkdir -p $(ECO)/logs
	$(ECO_ENV) $(OPENROAD) eco/metal_eco.tcl 2>&1 | tee $(ECO)/logs/$(ECO_TARGET).log

$(ECO)/$(ECO_TARGET).gds: $(ECO)/$(ECO_TARGET).odb $(ECO_STAMPS)/eco-stream.sha256
	$(KLAYOUT_PY) flow/stream_gds.py --def $(ECO)/$(ECO_TARGET).def --top $(DESIGN) \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --map $(KIT_MAP) --out $@

# The routed netlist against the patched synthesis, with the spare
# registers under their RTL names: no register or output may differ.
eco-check: $(ECO)/function_check.txt

$(ECO)/function_check.txt: $(ECO)/$(ECO_TARGET).odb $(ECO)/synth/1_synth.v $(ECO_STAMPS)/eco-taps.sha256
	$(PYTHON) scripts/netlist_function.py --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	    --reference $(ECO)/synth/1_synth.v --revised $(ECO)/$(ECO_TARGET).v \
	    $(ECO_IGNORE) $$(sed 's/^/--rename /' $(ECO)/registers.txt) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# Each kept bad case must make the function check fail: the 1.0 synthesis
# in place of the patched one, the two new registers swapped, and a tap
# that no net carries.
eco-check-cases: $(ECO)/$(ECO_TARGET).odb $(ECO)/synth/1_synth.v
	@mkdir -p $(ECO)/logs
	! $(PYTHON) scripts/netlist_function.py --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	    --reference $(ECO_BASE)/1_synth.v --revised $(ECO)/$(ECO_TARGET).v \
	    $(ECO_IGNORE) $$(sed 's/^/--rename /' $(ECO)/registers.txt) > $(ECO)/logs/check_case_release.log
	grep -F "unexpected change changed:beam_out_data[5]_reg" $(ECO)/logs/check_case_release.log
	! $(PYTHON) scripts/netlist_function.py --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	    --reference $(ECO)/synth/1_synth.v --revised $(ECO)/$(ECO_TARGET).v $(ECO_IGNORE) \
	    $$(paste -d= <(cut -d= -f1 $(ECO)/registers.txt) <(cut -d= -f2 $(ECO)/registers.txt | tac) | sed 's/^/--rename /') \
	    > $(ECO)/logs/check_case_swapped.log
	grep -F "unexpected change changed:ingest.error_seen_reg" $(ECO)/logs/check_case_swapped.log
	! $(PYTHON) scripts/netlist_function.py --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	    --reference $(ECO_BASE)/$(FINAL).v --taps tests/cases/eco_taps_missing.txt > $(ECO)/logs/check_case_taps.log
	grep -F "error: tap error_seen (line 5) has no net of its function" $(ECO)/logs/check_case_taps.log

# ============================================================================
# Checks of the patched copy
# ============================================================================
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

eco-model-test: $(ECO)/copy.done
	cd $(ECO_COPY) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	cd $(ECO_COPY) && $(PYTHON) tests/cases/generate.py --check

eco-function: $(ECO)/copy.done
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/eco_function

# The reset check of the copy, which must also fail on each of its mutants
eco-reset-check: $(ECO)/copy.done
	$(ECO_COPY)/tests/reset/run_reset_xcheck.sh
	$(ECO_COPY)/tests/reset/run_reset_xcheck.sh --mutate; test $$? -eq 1
	$(ECO_COPY)/tests/reset/run_reset_xcheck.sh --mutate=credits; test $$? -eq 1

eco-scan-check: $(ECO)/$(ECO_TARGET).odb
	$(PYTHON) tests/scan/run_shift.py --odb $(ECO)/$(ECO_TARGET).odb --chains $(ECO_BASE)/scan_chains.txt --threads 4 \
	    --work $(ECO)/scan_shift

# ============================================================================
# Views of revision 1.1
# ============================================================================
# The view rules of release 1.0, in a second make with the ECO folder as
# its build. The databases of 1.0 are only read there.
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) VIEWS_SOURCE=$(ECO_TARGET) ECO_BASE=$(BUILD)

eco-views: $(ECO)/$(ECO_TARGET).gds
	$(ECO_VIEWS_MAKE) views

eco-views-commit: eco-views
	@mkdir -p views/revision_1_1
	cp $(ECO)/views/$(DESIGN).lef $(ECO)/views/$(DESIGN)_*.sdc $(ECO)/views/$(DESIGN)_*.lib views/revision_1_1/

eco-check-views: eco-views
	$(ECO_VIEWS_MAKE) check-views

# ============================================================================
# Sign-off of revision 1.1
# ============================================================================
eco-signoff: eco-views eco-check
	$(MAKE) --no-print-directory eco-check-cases eco-model-test eco-reset-check eco-check-views eco-scan-check
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/$(DESIGN)_eco

# ============================================================================
# Picture
# ============================================================================
# The spare cells that the ECO used and the nets that it touched, over the
# middle of the logic band
eco-picture: $(ECO)/pictures/eco_1_1.png

$(ECO)/pictures/eco_1_1.png: $(ECO)/$(ECO_TARGET).odb eco/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PY) eco/picture.py --def $(ECO)/$(ECO_TARGET).def --lef $(KIT_LEFS) --map $(KIT_MAP) \
	    --lyp $(KIT_LYP) --nets $(ECO)/reports/$(ECO_TARGET)_nets.csv \
	    --cells $(ECO)/reports/$(ECO_TARGET)_spares.rpt --box 1100 150 1850 560 --out $@
