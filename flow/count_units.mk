# ----------------------------------------------------------------------------
# count_units.mk : instance count by unit and its spoiled inputs
# ----------------------------------------------------------------------------

UNITS_DB  ?= $(BUILD_DIR)/place.odb
UNITS_LOG ?= $(BUILD_DIR)/logs/count_units.log

export UNITS_DB

.PHONY: count-units count-units-cases

count-units: $(UNITS_DB)
	@mkdir -p $(dir $(UNITS_LOG))
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(UNITS_LOG) flow/count_units.tcl > /dev/null \
	    || { grep -E "^(FAIL|UNIT|CLASS)" $(UNITS_LOG) | head -40; exit 1; }
	@grep -E "^(NOTE|PREFIX|NET|PORT|CLASS|UNIT|FIGURE)" $(UNITS_LOG)

# Each case renames one instance in a copy of the counted database, and the count must reject it.
count-units-cases: $(UNITS_DB)
	@mkdir -p $(BUILD_DIR)/cases
	@for case in tests/cases/units/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    UNITS_SOURCE_DB=$(UNITS_DB) SCRATCH_DB=$(BUILD_DIR)/cases/units_$$name.odb \
	        nice $(OPENROAD) -exit -no_init $$case > $(BUILD_DIR)/cases/units_$$name.log 2>&1 || exit 1; \
	    if $(MAKE) --no-print-directory count-units UNITS_DB=$(BUILD_DIR)/cases/units_$$name.odb \
	        UNITS_LOG=$(BUILD_DIR)/cases/units_$$name.count.log > /dev/null 2>&1; then \
	        echo "case $$name: the unit count accepted a spoiled database"; exit 1; \
	    fi; \
	    expected=$$(sed -n 's/^# expected failure: //p' $$case); \
	    grep -F "$$expected" $(BUILD_DIR)/cases/units_$$name.count.log | grep "^FAIL" \
	        || { echo "case $$name: rejected, but not for: $$expected"; exit 1; }; \
	    echo "case $$name: rejected"; \
	done
