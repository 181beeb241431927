# ----------------------------------------------------------------------------
# pulse_delay.mk : pulse check and four-state check on the final netlist
# ----------------------------------------------------------------------------

PULSE_DB           ?= $(BUILD_DIR)/final.odb
PULSE_FINAL_NETLIST ?= $(BUILD_DIR)/final.v
PULSE_SPEF_SS      ?= $(BUILD_DIR)/eco_after.spef
PULSE_SPEF_FF      ?= $(BUILD_DIR)/eco_after.spef
PULSE_DELAY_DIR    ?= $(BUILD_DIR)/pulse_delay
XCHECK_NETLIST     ?= $(BUILD_DIR)/final.v

.PHONY: pulse-delay-check pulse-delay-cases xcheck-netlist xcheck-netlist-cases

# ----------------------------------------------------------------------------
# Pulse check with SDF delays at SS and FF
# ----------------------------------------------------------------------------

pulse-delay-check:
	@mkdir -p $(PULSE_DELAY_DIR)
	tests/pulse/run_delay.sh $(PULSE_DB) $(PULSE_FINAL_NETLIST) $(PULSE_SPEF_SS) $(PULSE_SPEF_FF) $(PULSE_DELAY_DIR) \
	    > $(PULSE_DELAY_DIR).log 2>&1; status=$$?; grep -v "^MEASURE" $(PULSE_DELAY_DIR).log; exit $$status

# The core root gate becomes a plain AND gate in the netlist and both SDFs, so its enable changes while
# the clock is high. The check must reject it for a runt pulse, on the SDF of the run above.
pulse-delay-cases:
	@mkdir -p $(PULSE_DELAY_DIR)_runt
	tests/cases/pulse_runt_gate.sh $(PULSE_FINAL_NETLIST) $(PULSE_DELAY_DIR)/sdf $(PULSE_DELAY_DIR)_runt/input
	! PULSE_SDF_DIR=$(PULSE_DELAY_DIR)_runt/input tests/pulse/run_delay.sh $(PULSE_DB) \
	    $(PULSE_DELAY_DIR)_runt/input/final.v $(PULSE_SPEF_SS) $(PULSE_SPEF_FF) $(PULSE_DELAY_DIR)_runt \
	    > $(PULSE_DELAY_DIR)_runt.log 2>&1
	@grep -E "^FAIL .*runt" $(PULSE_DELAY_DIR)_runt.log | head -8
	@grep "^PULSE DELAY CHECK FAIL" $(PULSE_DELAY_DIR)_runt.log

# ----------------------------------------------------------------------------
# Four-state reset check of the final netlist
# ----------------------------------------------------------------------------

xcheck-netlist:
	tests/xcheck/run.sh $(BUILD_DIR)/xcheck_netlist . $(XCHECK_NETLIST)

xcheck-netlist-cases:
	@mkdir -p $(BUILD_DIR)/cases
	tests/cases/xcheck_netlist_unreset.sh $(XCHECK_NETLIST) $(BUILD_DIR)/cases/xcheck_unreset.v
	! tests/xcheck/run.sh $(BUILD_DIR)/cases/xcheck_netlist . $(BUILD_DIR)/cases/xcheck_unreset.v \
	    > $(BUILD_DIR)/cases/xcheck_netlist.log 2>&1
	@grep "^X CHECK FAIL" $(BUILD_DIR)/cases/xcheck_netlist.log
