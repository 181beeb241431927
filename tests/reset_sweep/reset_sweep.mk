# ----------------------------------------------------------------------------
# reset_sweep.mk : minimum-length resets through every crossing cycle
# ----------------------------------------------------------------------------

RESET_SWEEP_DIR ?= $(BUILD_DIR)/reset_sweep
SWEEP_SEED      ?= 1

export SWEEP_SEED

.PHONY: reset-sweep reset-sweep-cases

# About a quarter of an hour on two cores, so it stays out of CI.
reset-sweep:
	nice tests/reset_sweep/run.sh $(RESET_SWEEP_DIR)/sweep

# Both spoiled copies of the RTL must fail the sweep, each on its own crossing.
reset-sweep-cases:
	nice tests/cases/reset_sweep_spoiled.sh $(RESET_SWEEP_DIR)/cases
