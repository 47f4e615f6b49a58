# ----------------------------------------------------------------------------
# proofs.mk : port proofs of the W512 mutant survivors
# ----------------------------------------------------------------------------
# Included by the Makefile after w512.mk. Each proof takes one core, so
# make -j N runs N of them side by side.

W512_PROOFS        := build/w512-proofs
W512_PROOF_DESIGN  := $(W512_PROOFS)/design.json
W512_PROOF_TIMEOUT ?= 1800
W512_PROOF_NAMES   := sanity read_enable write_slot_free input_valid stage2_list_end term_bank complete_write \
                      tree_valid
W512_PROOF         = $(PYTHON) tests/formal/prove.py --design $(W512_PROOF_DESIGN) --build $(W512_PROOFS) \
                         --timeout $(W512_PROOF_TIMEOUT)

.PHONY: w512-proofs w512-proofs-case $(W512_PROOF_NAMES:%=w512-proof-%)

# ============================================================================
# Elaborated RTL
# ============================================================================
$(W512_PROOF_DESIGN): $(W512)/copy.done tests/formal/elaborate.tcl flow/settings.tcl flow/w512/settings.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(@D) RTL_FILES="$(W512_RTL)" yosys -q -l $(@D)/elaborate.log -c tests/formal/elaborate.tcl

# ============================================================================
# Proofs
# ============================================================================
# Every proof must end in a k-induction PASS. A counterexample, a time-out
# or an undecided proof fails the target.
$(W512_PROOF_NAMES:%=w512-proof-%): w512-proof-%: $(W512_PROOF_DESIGN)
	@$(W512_PROOF) $*

W512_PROOF_JOBS ?= 4

w512-proofs: $(W512_PROOF_DESIGN)
	@$(MAKE) --no-print-directory -k -j $(W512_PROOF_JOBS) $(W512_PROOF_NAMES:%=w512-proof-%)
	@echo "w512-proofs: $(words $(W512_PROOF_NAMES)) proofs passed"

# The mutant without the reset of feed_in_ready changes a port, so SBY must
# find a counterexample.
w512-proofs-case: $(W512_PROOF_DESIGN)
	@$(W512_PROOF) feed_in_ready
