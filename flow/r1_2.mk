# ----------------------------------------------------------------------------
# r1_2.mk : revision 1.2, new implementation with a designed clock tree
# ----------------------------------------------------------------------------
# Included by the Makefile after eco.mk, which gives the patched copy.

R12       ?= build/r1_2
R12_RTL   := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
R12_MAKE   = $(MAKE) --no-print-directory BUILD=$(R12) RTL_FILES="$(R12_RTL)" \
                 CTS_SCRIPT=flow/r1_2/cts.tcl CTS_SETTINGS=flow/r1_2/clock_settings.tcl
R12_CONFIG := signoff/$(DESIGN)_r1_2.toml

.PHONY: r1-2-place r1-2-cts r1-2-route r1-2-final r1-2-views r1-2-clock-figures

# ============================================================================
# Stages
# ============================================================================
# The stage rules of release 1.0 in a second make, with the patched copy as
# the RTL and the tree of revision 1.2. Every other stage script and setting
# is shared with release 1.0 unchanged.
r1-2-place: $(ECO)/copy.done
	$(R12_MAKE) place

r1-2-cts: $(ECO)/copy.done
	$(R12_MAKE) cts

r1-2-route: $(ECO)/copy.done
	$(R12_MAKE) route

r1-2-final: $(ECO)/copy.done
	$(R12_MAKE) eco-gds

r1-2-views: $(ECO)/copy.done
	$(R12_MAKE) eco-gds views
