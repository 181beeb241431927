# ----------------------------------------------------------------------------
# formal.mk : equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------

FORMAL_DIR    ?= $(BUILD_DIR)/formal
FORMAL_PROOFS := lane_valid correlator_gate

.PHONY: formal formal-cases

# Each proof must end in PASS. An undecided proof or a time-out fails.
formal:
	@mkdir -p $(FORMAL_DIR)
	@for proof in $(FORMAL_PROOFS); do \
	    tests/formal/run.sh $$proof $(FORMAL_DIR)/$$proof || exit 1; \
	done

# Each proof must reject a mutation that changes an output, and mutate.py an
# edit that is not anchored on text found exactly once.
formal-cases:
	@mkdir -p $(FORMAL_DIR)/cases
	@for case in tests/cases/formal/mutate_*.mutation; do \
	    name=$$(basename $$case .mutation); \
	    if python3 tests/formal/mutate.py $$case $(FORMAL_DIR)/cases/$$name.sv > $(FORMAL_DIR)/cases/$$name.log 2>&1; then \
	        echo "case $$name: mutate.py accepted the edit"; exit 1; \
	    fi; \
	    grep -q "^mutate: " $(FORMAL_DIR)/cases/$$name.log \
	        || { echo "case $$name: mutate.py stopped without its message"; cat $(FORMAL_DIR)/cases/$$name.log; exit 1; }; \
	    echo "case $$name: rejected, $$(cat $(FORMAL_DIR)/cases/$$name.log)"; \
	done
	@for proof in $(FORMAL_PROOFS); do \
	    for case in tests/cases/formal/$$proof*.mutation; do \
	        name=$$(basename $$case .mutation); \
	        if tests/formal/run.sh $$proof $(FORMAL_DIR)/cases/$$name $$case; then \
	            echo "case $$name: the proof passed a mutation that changes an output"; exit 1; \
	        fi; \
	        grep -q "DONE (FAIL" $(FORMAL_DIR)/cases/$$name/sby.log \
	            || { echo "case $$name: no counterexample"; exit 1; }; \
	        echo "case $$name: rejected"; \
	    done; \
	done
