# ----------------------------------------------------------------------------
# stuck_budget.mk : late stuck event against the latency assertion
# ----------------------------------------------------------------------------

STUCK_BUDGET_DIR ?= $(BUILD_DIR)/stuck_budget

.PHONY: stuck-budget-case

# About a minute and a half, most of it the bench build.
stuck-budget-case:
	nice tests/cases/stuck_budget_late.sh $(STUCK_BUDGET_DIR)
