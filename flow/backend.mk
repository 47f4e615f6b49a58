# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing and ECO round
# ----------------------------------------------------------------------------
# Included by the Makefile, which sets BUILD, THREADS, OPENROAD, the kit file
# lists and the stamp macro.

KLAYOUT_PY ?= $(PYTHON_EXE)

BACKEND_TCL  := flow/settings.tcl flow/backend_settings.tcl flow/corner_rc.tcl flow/wire_rc.tcl constraints/func.sdc
STREAM_FILES := flow/stream_gds.py $(KIT_LEFS) $(KIT_GDS) $(KIT_MAP)
RCX_RULES    := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

.PHONY: cts route finish gds pictures eco eco-gds

# ============================================================================
# Stages
# ============================================================================
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# A revision with a tree of its own names its script and settings here.
CTS_SCRIPT   ?= flow/cts.tcl
CTS_SETTINGS ?=

$(eval $(call stamp,cts,$(CTS_SCRIPT) $(CTS_SETTINGS) $(BACKEND_TCL) $(FLOW_KIT) $(STAGE_INPUTS)))
$(eval $(call stamp,route,flow/route.tcl flow/macro_diodes.tcl flow/antenna_recheck.tcl $(BACKEND_TCL) $(FLOW_KIT) $(STAGE_INPUTS)))
$(eval $(call stamp,finish,flow/finish.tcl $(BACKEND_TCL) $(FLOW_KIT) $(STAGE_INPUTS)))
$(eval $(call stamp,gds,$(STREAM_FILES)))

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(call stage,$(CTS_SCRIPT)) 2>&1 | tee $(BUILD)/logs/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(call stage,flow/route.tcl) 2>&1 | tee $(BUILD)/logs/5_route.log

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb $(STAMPS)/finish.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(call stage,flow/finish.tcl) 2>&1 | tee $(BUILD)/logs/6_finish.log

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STAMPS)/gds.sha256
	$(KLAYOUT_PY) flow/stream_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --map $(KIT_MAP) --out $@

# ============================================================================
# Pictures
# ============================================================================
pictures: $(BUILD)/pictures/place.png $(BUILD)/pictures/final.png

$(eval $(call stamp,pictures,flow/picture.py $(KIT_LEFS) $(KIT_MAP) $(KIT_LYP)))

$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ | openroad -no_init -no_splash -exit

$(BUILD)/pictures/place.png: $(BUILD)/3_place.def $(STAMPS)/pictures.sha256
	@mkdir -p $(@D)
	$(KLAYOUT_PY) flow/picture.py --layout $< --lef $(KIT_LEFS) --map $(KIT_MAP) --lyp $(KIT_LYP) --out $@

$(BUILD)/pictures/final.png: $(BUILD)/$(FINAL).gds $(STAMPS)/pictures.sha256
	@mkdir -p $(@D)
	$(KLAYOUT_PY) flow/picture.py --layout $< --lyp $(KIT_LYP) --out $@

# ============================================================================
# ECO rounds
# ============================================================================
# Each round repairs on the extraction of the database before it. The second
# round takes what the first left after its own routing, and passes the
# database on unchanged when it meets the margins.
eco: $(BUILD)/$(FINAL).odb
eco-gds: $(BUILD)/$(FINAL).gds

$(eval $(call stamp,extract,flow/extract.tcl flow/settings.tcl flow/backend_settings.tcl \
                            $(KIT_LEFS) $(RCX_RULES) $(STAGE_INPUTS)))
$(eval $(call stamp,eco,flow/eco.tcl flow/antenna_recheck.tcl $(BACKEND_TCL) $(FLOW_KIT) $(STAGE_INPUTS)))
$(eval $(call stamp,eco-gds,$(STREAM_FILES)))

define extract_rule
$(BUILD)/extract/$(1)/$(DESIGN)_$(2).spef: $(BUILD)/$(1).odb $(STAMPS)/extract.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) CORNER=$(2) EXTRACT_SOURCE=$(1) EXTRACT_DIR=$(BUILD)/extract/$(1) \
	    $(call stage,flow/extract.tcl) > $(BUILD)/logs/extract_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/extract_$(1)_$(2).log; exit 1; }
endef

define eco_rule
$(BUILD)/$(2).odb: $(BUILD)/extract/$(1)/$(DESIGN)_slow.spef $(BUILD)/extract/$(1)/$(DESIGN)_fast.spef \
                   $(STAMPS)/eco.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) ECO_SOURCE=$(1) ECO_TARGET=$(2) $(call stage,flow/eco.tcl) 2>&1 | tee $(BUILD)/logs/$(2).log
endef

$(foreach database,6_final 6_1_eco,$(foreach corner,slow fast,$(eval $(call extract_rule,$(database),$(corner)))))
$(eval $(call eco_rule,6_final,6_1_eco))
$(eval $(call eco_rule,6_1_eco,6_2_eco))

$(BUILD)/$(FINAL).gds: $(BUILD)/$(FINAL).odb $(STAMPS)/eco-gds.sha256
	$(KLAYOUT_PY) flow/stream_gds.py --def $(BUILD)/$(FINAL).def --top $(DESIGN) \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --map $(KIT_MAP) --out $@
