# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing and hand-off views
# ----------------------------------------------------------------------------
# Included by the Makefile, which sets BUILD, THREADS and OPENROAD.

KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KLAYOUT_PY ?= $(PYTHON_EXE)

BACKEND_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
BACKEND_GDS  := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

BACKEND_TCL  := flow/settings.tcl flow/backend_settings.tcl flow/corner_rc.tcl constraints/func.sdc

.PHONY: cts route finish gds pictures views eco eco-gds

# ============================================================================
# Stages
# ============================================================================
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl $(BACKEND_TCL)
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/route.tcl $(BACKEND_TCL)
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb flow/finish.tcl $(BACKEND_TCL)
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_finish.log

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py
	$(KLAYOUT_PY) flow/stream_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	    --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) --map $(KIT_TECH)/sg13g2.map --out $@

# ============================================================================
# Pictures
# ============================================================================
pictures: $(BUILD)/pictures/place.png $(BUILD)/pictures/final.png

$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ | openroad -no_init -no_splash -exit

$(BUILD)/pictures/place.png: $(BUILD)/3_place.def flow/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PY) flow/picture.py --layout $< --lef $(BACKEND_LEFS) \
	    --map $(KIT_TECH)/sg13g2.map --lyp $(KIT_TECH)/sg13g2.lyp --out $@

$(BUILD)/pictures/final.png: $(BUILD)/6_final.gds flow/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PY) flow/picture.py --layout $< --lyp $(KIT_TECH)/sg13g2.lyp --out $@

# ============================================================================
# Hand-off views
# ============================================================================
# One session a corner, so that each timing model sees only its own corner.
VIEWS := $(BUILD)/views/$(DESIGN)_slow.lib $(BUILD)/views/$(DESIGN)_fast.lib

views: $(VIEWS) $(BUILD)/6_final.gds
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/6_final.odb flow/views.tcl $(BACKEND_TCL)
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_$*.log

# ============================================================================
# ECO round
# ============================================================================
eco: $(BUILD)/6_1_eco.odb

$(BUILD)/6_1_eco.odb: $(VIEWS) flow/eco.tcl $(BACKEND_TCL)
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/6_1_eco.log

eco-gds: $(BUILD)/6_1_eco.gds

$(BUILD)/6_1_eco.gds: $(BUILD)/6_1_eco.odb flow/stream_gds.py
	$(KLAYOUT_PY) flow/stream_gds.py --def $(BUILD)/6_1_eco.def --top $(DESIGN) \
	    --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) --map $(KIT_TECH)/sg13g2.map --out $@
