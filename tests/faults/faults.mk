# ----------------------------------------------------------------------------
# faults.mk : one-line RTL faults that the bench must catch
# ----------------------------------------------------------------------------

FAULTS_DIR ?= $(BUILD_DIR)/faults

.PHONY: fault-cases fault-cases-spoiled

# Every case in tests/cases/faults must make its bench run fail on its own pattern. About three
# minutes per case, most of it the bench build.
fault-cases:
	nice tests/faults/run.sh $(FAULTS_DIR)/cases tests/cases/faults/*.fault

# The spoiled case leaves the RTL unchanged, so its run passes and tests/faults/run.sh must fail.
fault-cases-spoiled:
	@if nice tests/faults/run.sh $(FAULTS_DIR)/spoiled tests/cases/faults_spoiled/*.fault; then \
	    echo "FAULT CASES SPOILED FAIL: tests/faults/run.sh passed a case that changes nothing"; exit 1; \
	fi
	@echo "FAULT CASES SPOILED AS EXPECTED: tests/faults/run.sh reports the unchanged design as not caught"
