# ----------------------------------------------------------------------------
# views.mk : parasitic extraction and hand-off views
# ----------------------------------------------------------------------------
# Included by the Makefile ahead of backend.mk, after the kit file lists and
# the stamp macro.

VIEWS_SOURCE   ?= $(FINAL)
VIEWS_DIR      := $(BUILD)/views
VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift
VIEWS_PYTHON   ?= $(PYTHON_EXE)
VIEWS_SDC_AFTER ?=

VIEWS_SETTINGS := flow/settings.tcl flow/backend_settings.tcl
VIEWS_RCX      := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEWS_TYP_LIBS := $(STDCELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAMS:%=$(KIT_REF)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
VIEWS_KIT      := $(KIT_LEFS) $(KIT_LIBS) $(VIEWS_TYP_LIBS)

.PHONY: views views-commit check-views check-views-cases

$(eval $(call stamp,views-gds,flow/views.tcl $(STAGE_INPUTS)))
$(eval $(call stamp,views-abstract,flow/views.tcl $(VIEWS_SETTINGS) $(KIT_LEFS) $(STAGE_INPUTS)))
$(eval $(call stamp,views-sdc,flow/views.tcl $(VIEWS_SETTINGS) $(VIEWS_KIT) \
                              $(VIEWS_MODES:%=constraints/%.sdc) /opt/signoff/sdc.tcl $(STAGE_INPUTS)))
$(eval $(call stamp,views-model,flow/views.tcl $(VIEWS_SETTINGS) $(VIEWS_KIT) $(STAGE_INPUTS)))

# ============================================================================
# Views
# ============================================================================
VIEWS_SPEF  := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEWS_SDC   := $(VIEWS_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc)
VIEWS_LIB   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_$(mode)_%.lib))
VIEWS_LEF   := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_GDS   := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_FILES := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) $(DESIGN).v $(DESIGN)_supply.v
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_GDS) $(VIEWS_SPEF))
	@cd $(VIEWS_DIR)/reports && for corner in $(VIEWS_CORNERS); do \
	    echo "clock insertion, $$corner"; cat clock_func_$$corner.rpt; done

$(VIEWS_GDS): $(BUILD)/$(VIEWS_SOURCE).gds $(STAMPS)/views-gds.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) VIEWS_STEP=gds VIEWS_SOURCE=$(VIEWS_SOURCE) \
	    $(call stage,flow/views.tcl) > $(BUILD)/logs/7_views_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/7_views_gds.log; exit 1; }

# The abstract session also writes both netlists.
$(VIEWS_LEF): $(BUILD)/$(VIEWS_SOURCE).odb $(STAMPS)/views-abstract.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) VIEWS_STEP=abstract VIEWS_SOURCE=$(VIEWS_SOURCE) \
	    $(call stage,flow/views.tcl) > $(BUILD)/logs/7_views_abstract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/7_views_abstract.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD)/$(VIEWS_SOURCE).odb $(STAMPS)/extract.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) CORNER=$* EXTRACT_SOURCE=$(VIEWS_SOURCE) EXTRACT_DIR=$(VIEWS_DIR) \
	    $(call stage,flow/extract.tcl) > $(BUILD)/logs/7_views_extract_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/7_views_extract_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_SPEF) $(STAMPS)/views-sdc.sha256
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) VIEWS_STEP=constraints MODE=$* VIEWS_SOURCE=$(VIEWS_SOURCE) \
	    $(call stage,flow/views.tcl,$(VIEWS_SDC_AFTER)) > $(BUILD)/logs/7_views_sdc_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/7_views_sdc_$*.log; exit 1; }

# One session for each mode and corner
define views_model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_$(2).spef \
                                      $(STAMPS)/views-model.sha256
	@mkdir -p $(BUILD)/logs
	$$(FLOW_ENV) VIEWS_STEP=model MODE=$(1) CORNER=$(2) VIEWS_SOURCE=$(VIEWS_SOURCE) \
	    $$(call stage,flow/views.tcl) > $(BUILD)/logs/7_views_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/7_views_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# ============================================================================
# Committed views
# ============================================================================
# Only the small text views are committed. Netlists, SPEF and GDS stay in the
# build, like every other netlist and layout.
views-commit: $(VIEWS_LEF) $(VIEWS_SDC) $(VIEWS_LIB)
	@mkdir -p views
	cp $^ views/

# ============================================================================
# Checks of the views
# ============================================================================
check-views: $(VIEWS_FILES)
	$(VIEWS_PYTHON) scripts/check_views.py --build $(BUILD) --source $(VIEWS_SOURCE) --threads $(THREADS)

# Each kept bad case must make the check fail with its own message.
check-views-cases: $(VIEWS_FILES)
	for case in tests/cases/views_*.txt; do \
	    $(VIEWS_PYTHON) scripts/check_views.py --build $(BUILD) --source $(VIEWS_SOURCE) \
	        --threads $(THREADS) --case $$case --expect-fail || exit 1; \
	done
