# ----------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation on a gate-level netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST   ?= $(BUILD_DIR)/final.v
SCAN_SHIFT_DIR ?= build/scan

.PHONY: scan-shift scan-shift-cases

scan-shift: $(SCAN_NETLIST)
	nice tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_SHIFT_DIR)/shift

# Both spoiled copies of the netlist must fail the check, each on its own chain.
scan-shift-cases: $(SCAN_NETLIST)
	nice tests/cases/scan_shift_broken.sh $(SCAN_NETLIST) $(SCAN_SHIFT_DIR)/cases
