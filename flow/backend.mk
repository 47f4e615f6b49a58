# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing and ECO round
# ----------------------------------------------------------------------------
# Included by the Makefile, which sets BUILD, THREADS, OPENROAD, the kit file
# lists and the stamp macro.

KLAYOUT_PY ?= $(PYTHON_EXE)

BACKEND_TCL  := flow/settings.tcl flow/backend_settings.tcl flow/corner_rc.tcl flow/wire_rc.tcl constraints/func.sdc
STREAM_FILES := flow/stream_gds.py $(KIT_LEFS) $(KIT_GDS) $(KIT_MAP)

.PHONY: cts route finish gds pictures eco eco-gds

# ============================================================================
# Stages
# ============================================================================
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(eval $(call stamp,cts,flow/cts.tcl $(BACKEND_TCL) $(FLOW_KIT)))
$(eval $(call stamp,route,flow/route.tcl $(BACKEND_TCL) $(FLOW_KIT)))
$(eval $(call stamp,finish,flow/finish.tcl $(BACKEND_TCL) $(FLOW_KIT)))
$(eval $(call stamp,gds,$(STREAM_FILES)))

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb $(STAMPS)/finish.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_finish.log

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

$(BUILD)/pictures/final.png: $(BUILD)/6_final.gds $(STAMPS)/pictures.sha256
	@mkdir -p $(@D)
	$(KLAYOUT_PY) flow/picture.py --layout $< --lyp $(KIT_LYP) --out $@

# ============================================================================
# ECO round
# ============================================================================
eco: $(BUILD)/6_1_eco.odb
eco-gds: $(BUILD)/6_1_eco.gds

$(eval $(call stamp,eco,flow/eco.tcl $(BACKEND_TCL) $(FLOW_KIT)))
$(eval $(call stamp,eco-gds,$(STREAM_FILES)))

$(BUILD)/6_1_eco.odb: $(EXTRACT_SPEF) $(STAMPS)/eco.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/6_1_eco.log

$(BUILD)/6_1_eco.gds: $(BUILD)/6_1_eco.odb $(STAMPS)/eco-gds.sha256
	$(KLAYOUT_PY) flow/stream_gds.py --def $(BUILD)/6_1_eco.def --top $(DESIGN) \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --map $(KIT_MAP) --out $@
