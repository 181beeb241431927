# ----------------------------------------------------------------------------
# unit_image.mk : pictures of the units and the clock tree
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

# Clock trunks and trees from the cells' places, for a database without routed clock wires
CLOCK_IMAGE_DB ?= $(BUILD_DIR)/cts.odb

.PHONY: clock-image

clock-image:
	@test -f $(CLOCK_IMAGE_DB) || { echo "FAIL no database $(CLOCK_IMAGE_DB)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	CLOCK_LINES_DB=$(CLOCK_IMAGE_DB) CLOCK_LINES_TSV=$(BUILD_DIR)/clock_lines.tsv \
	    nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/clock_image.log \
	    flow/clock_flylines.tcl > /dev/null \
	    || { grep "^FAIL" $(BUILD_DIR)/logs/clock_image.log; exit 1; }
	@grep -E "^CLOCK" $(BUILD_DIR)/logs/clock_image.log
	nice $(PYTHON_EXE) flow/clock_image.py $(BUILD_DIR)/clock_lines.tsv $(BUILD_DIR)/clock.png 1600
