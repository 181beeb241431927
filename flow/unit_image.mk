# ----------------------------------------------------------------------------
# unit_image.mk : picture of the block coloured by unit
# ----------------------------------------------------------------------------

UNIT_IMAGE_DB ?= $(BUILD_DIR)/final.odb
PYTHON_EXE    ?= python3

.PHONY: unit-image

# The database is not a prerequisite, because an older stage named here would start the whole flow
# again. The image is redrawn on every call.
unit-image:
	@test -f $(UNIT_IMAGE_DB) || { echo "FAIL no database $(UNIT_IMAGE_DB)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	UNITS_DB=$(UNIT_IMAGE_DB) UNITS_TSV=$(BUILD_DIR)/units.tsv \
	    nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/unit_image_units.log \
	    flow/count_units.tcl > /dev/null \
	    || { grep "^FAIL" $(BUILD_DIR)/logs/unit_image_units.log | head -40; exit 1; }
	CLOCK_WIRES_DB=$(UNIT_IMAGE_DB) CLOCK_WIRES_TSV=$(BUILD_DIR)/clock_wires.tsv \
	    nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/unit_image_clock.log \
	    flow/clock_wires.tcl > /dev/null \
	    || { grep "^FAIL" $(BUILD_DIR)/logs/unit_image_clock.log; exit 1; }
	@grep -E "^(UNITS|CLOCK)" $(BUILD_DIR)/logs/unit_image_units.log $(BUILD_DIR)/logs/unit_image_clock.log
	nice $(PYTHON_EXE) flow/unit_image.py $(BUILD_DIR)/units.tsv $(BUILD_DIR)/clock_wires.tsv $(BUILD_DIR)/units.png 1600
