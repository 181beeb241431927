# ----------------------------------------------------------------------------
# Makefile : Rocroi-FFD implementation flow
# ----------------------------------------------------------------------------

# Thread counts are pinned, since a stage repeats exactly only at the same count: THREADS for synthesis,
# placement and the checks, BACKEND_THREADS (flow/backend.mk) for the clock tree, routing, the repairs
# and sign-off. Each recipe passes its own count, so a back-end target does not hand its count to the
# front stages that it needs. The counts are not part of a stage's fingerprint, so that a check run with
# fewer threads does not make the stages before it out of date.
THREADS     ?= 4
# Four correlator lanes, the lowest count that the design accepts
LANES       ?= 4
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/rocroi_ffd

YOSYS    ?= yosys
OPENROAD ?= openroad

export THREADS LANES DESIGN_JSON BUILD_DIR

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SETTINGS  := flow/settings.tcl flow/open.tcl flow/wire_rc.tcl constraints/flow.sdc

.PHONY: synth floorplan global_place place count count-cases check-floorplan check-floorplan-cases check-place check-place-cases xcheck pulse-check own-check-cases breakdown image clean-flow FORCE

synth:           $(BUILD_DIR)/synth.v
floorplan:       $(BUILD_DIR)/floorplan.odb
global_place:    $(BUILD_DIR)/global_place.odb
place:           $(BUILD_DIR)/place.odb

# ----------------------------------------------------------------------------
# Input fingerprints
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs or its variables changes. Each fingerprint file is
# rewritten only when its hash differs, so its date moves only then. The new hash goes to a file of
# the shell's own, because CI runs several makes on one build folder side by side.
define fingerprint
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo "$(2)"; cat $(1); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD_DIR)/synth.inputs: FORCE
	$(call fingerprint,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.tcl,LANES=$(LANES))

$(BUILD_DIR)/floorplan.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_order.tcl flow/pdn.tcl,)

$(BUILD_DIR)/global_place.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/global_place.tcl flow/scan_stitch.tcl,)

$(BUILD_DIR)/place.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/place.tcl flow/report_timing.tcl flow/count_cells.tcl,)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(BUILD_DIR)/logs
	nice $(YOSYS) -q -l $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null
	@grep -E "Chip area|cells$$" $(BUILD_DIR)/synth_stat.txt | tail -3

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.inputs
	@mkdir -p $(BUILD_DIR)/logs
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/floorplan.log flow/floorplan.tcl > /dev/null
	@grep -E "^(FIGURE|NOTE)" $(BUILD_DIR)/logs/floorplan.log

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/global_place.inputs
	@mkdir -p $(BUILD_DIR)/logs
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/global_place.log flow/global_place.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/global_place.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb $(BUILD_DIR)/place.inputs
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/place.log flow/place.tcl > /dev/null
	@grep -E "^(FIGURE|group|core_clk|rx_clk|pclk|scan_clk) " $(BUILD_DIR)/logs/place.log

$(BUILD_DIR)/global_place.v: $(BUILD_DIR)/global_place.odb
	NETLIST_DB=$< NETLIST_FILE=$@ nice $(OPENROAD) -exit -no_init -log $(BUILD_DIR)/logs/global_place_netlist.log flow/write_netlist.tcl > /dev/null

$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb
	NETLIST_DB=$< NETLIST_FILE=$@ nice $(OPENROAD) -exit -no_init -log $(BUILD_DIR)/logs/place_netlist.log flow/write_netlist.tcl > /dev/null

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks read the placed database. CI gives CHECK_STAGE=global_place, whose cells are neither
# repaired nor legalized, and the scripts then judge keep-outs and the power grid without the movable
# cells and name their utilization and count as before repair.
CHECK_STAGE ?= place
CHECK_DB    ?= $(BUILD_DIR)/$(CHECK_STAGE).odb

export CHECK_STAGE CHECK_DB

# Unconstrained endpoints, SDC names that match nothing, illegal macros and open supplies fail.
CHECK_LOG ?= $(BUILD_DIR)/logs/check_place.log

check-place: $(CHECK_DB)
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(CHECK_LOG) flow/check_place.tcl > /dev/null \
	    || { grep -E "^(FAIL|PLACE)" $(CHECK_LOG); exit 1; }
	@! grep -E "WARNING STA-[0-9]+.* not found" $(CHECK_LOG)
	@grep -E "^(ok|PLACE)" $(CHECK_LOG)

# The placement check must reject an open supply pin and an SDC name that matches nothing.
check-place-cases: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/cases
	SCRATCH_DB=$(BUILD_DIR)/cases/open_supply.odb nice $(OPENROAD) -exit -no_init tests/cases/place/open_supply.tcl > $(BUILD_DIR)/cases/open_supply.log 2>&1
	! $(MAKE) --no-print-directory check-place CHECK_DB=$(BUILD_DIR)/cases/open_supply.odb CHECK_LOG=$(BUILD_DIR)/cases/open_supply.check.log
	@grep "^FAIL supply pin" $(BUILD_DIR)/cases/open_supply.check.log
	! FLOW_SDC=tests/cases/place/unmatched_name.sdc $(MAKE) --no-print-directory check-place CHECK_LOG=$(BUILD_DIR)/cases/unmatched_name.check.log
	@grep "WARNING STA-[0-9]*.*rx_missing.* not found" $(BUILD_DIR)/cases/unmatched_name.check.log

COUNT_LOG ?= $(BUILD_DIR)/logs/count_$(CHECK_STAGE).log

count: $(CHECK_DB)
	@mkdir -p $(dir $(COUNT_LOG))
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) flow/count_cells.tcl > $(COUNT_LOG) 2>&1 \
	    || { grep -E "^(FIGURE|FAIL|Error|\[ERROR)" $(COUNT_LOG); exit 1; }
	@echo "DATABASE $(CHECK_DB)"
	@grep -E "^(FIGURE|ok)" $(COUNT_LOG)

# The count must reject a copy of the checked database with every cell swapped to its SLVT twin.
count-cases: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/cases
	SCRATCH_DB=$(BUILD_DIR)/cases/all_slvt.odb nice $(OPENROAD) -exit -no_init tests/cases/count/all_slvt.tcl \
	    > $(BUILD_DIR)/cases/all_slvt.log 2>&1
	! $(MAKE) --no-print-directory count CHECK_DB=$(BUILD_DIR)/cases/all_slvt.odb COUNT_LOG=$(BUILD_DIR)/cases/all_slvt.count.log
	@grep "^FAIL SLVT share" $(BUILD_DIR)/cases/all_slvt.count.log

# A Tcl error goes to the standard output, not to the log, so both are kept and shown on a failure.
check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/logs
	nice $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl \
	    > $(BUILD_DIR)/logs/check_floorplan.out 2>&1 \
	    || { grep -E "^(FAIL|FLOORPLAN)" $(BUILD_DIR)/logs/check_floorplan.log; \
	         grep -E "^(Error|\[ERROR)" $(BUILD_DIR)/logs/check_floorplan.out; exit 1; }
	@grep -E "^(FIGURE|scan chain|FLOORPLAN)" $(BUILD_DIR)/logs/check_floorplan.log

# Each case under tests/cases spoils a copy of the checked database, and the check must reject it.
check-floorplan-cases: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/cases
	@for case in tests/cases/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    SCRATCH_DB=$(BUILD_DIR)/cases/$$name.odb nice $(OPENROAD) -exit -no_init $$case > $(BUILD_DIR)/cases/$$name.log 2>&1 || exit 1; \
	    if CHECK_DB=$(BUILD_DIR)/cases/$$name.odb nice $(OPENROAD) -exit -no_init -threads $(THREADS) \
	        -log $(BUILD_DIR)/cases/$$name.check.log flow/check_floorplan.tcl > /dev/null; then \
	        echo "case $$name: the floorplan check accepted a spoiled database"; exit 1; \
	    fi; \
	    echo "case $$name: rejected"; \
	    expected=$$(sed -n 's/^# expected failure: //p' $$case); \
	    grep -F "$$expected" $(BUILD_DIR)/cases/$$name.check.log | grep "^FAIL" \
	        || { echo "case $$name: rejected, but not for: $$expected"; exit 1; }; \
	done

# Four-state reset check of the RTL in Icarus
xcheck:
	tests/xcheck/run.sh $(BUILD_DIR)/xcheck

# Pulse check of the clock controllers on a netlist, the final one once it exists
PULSE_NETLIST ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(BUILD_DIR)/synth.v)

pulse-check: $(BUILD_DIR)/synth.v
	tests/pulse/run.sh $(PULSE_NETLIST) $(BUILD_DIR)/pulse

# The timer's clock edge through an ASAP7 clock gate under the shift mode's case analysis, at SS and FF,
# and the same case with the gate's test enable left held, which it must reject.
.PHONY: icg-shift-case
icg-shift-case:
	@mkdir -p $(BUILD_DIR)/cases
	for corner in SS FF; do \
	    ICG_CORNER=$$corner nice sta -no_init -exit tests/cases/icg_shift/icg_shift.tcl > $(BUILD_DIR)/cases/icg_shift_$$corner.log 2>&1 \
	        || { grep -E "^(FIGURE|ICG|Error)" $(BUILD_DIR)/cases/icg_shift_$$corner.log; exit 1; }; \
	    grep -E "^FIGURE icg_shift|^ICG" $(BUILD_DIR)/cases/icg_shift_$$corner.log; \
	done
	! ICG_SHIFT_SPOIL=1 nice sta -no_init -exit tests/cases/icg_shift/icg_shift.tcl > $(BUILD_DIR)/cases/icg_shift_spoiled.log 2>&1
	@grep "^ICG SHIFT CASE FAILED" $(BUILD_DIR)/cases/icg_shift_spoiled.log

# Both checks must reject their spoiled inputs, and the clock-gate case its own.
own-check-cases: $(BUILD_DIR)/synth.v icg-shift-case
	@mkdir -p $(BUILD_DIR)/cases
	tests/cases/pulse_gate_open.sh $(BUILD_DIR)/synth.v $(BUILD_DIR)/cases/gate_open.v
	! tests/pulse/run.sh $(BUILD_DIR)/cases/gate_open.v $(BUILD_DIR)/cases/pulse > $(BUILD_DIR)/cases/pulse.log 2>&1
	@grep "^PULSE CHECK FAIL" $(BUILD_DIR)/cases/pulse.log
	tests/cases/xcheck_unreset.sh $(BUILD_DIR)/cases/unreset
	! tests/xcheck/run.sh $(BUILD_DIR)/cases/unreset/out $(BUILD_DIR)/cases/unreset > $(BUILD_DIR)/cases/xcheck.log 2>&1
	@grep "^X CHECK FAIL" $(BUILD_DIR)/cases/xcheck.log

# Placed layout as a picture
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
IMAGE_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

image: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/layout_image.py
	nice klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/place.def -rd image_file=$@ \
	    -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd lef_files="$(IMAGE_LEFS)" -rd width=1200

# Cells and area by module, from a synthesis that keeps the hierarchy
breakdown: $(BUILD_DIR)/hierarchy/synth_hierarchy.txt

$(BUILD_DIR)/hierarchy/synth_hierarchy.txt: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(@D)
	SYNTH_HIERARCHY=1 BUILD_DIR=$(@D) nice $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null
	@sed -n '/design hierarchy/,$$p' $@ | grep -E "^ +[0-9]+ +[0-9.E+]+ +\S+$$|Chip area" | head -60

clean-flow:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

-include flow/backend.mk
include tests/scan_shift/scan_shift.mk
include tests/reset_sweep/reset_sweep.mk
include tests/stuck_budget/stuck_budget.mk
include tests/release/release.mk
include tests/pulse/pulse_delay.mk
include flow/count_units.mk
include flow/unit_image.mk
include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The integration notes' pin table, written from the abstract of the run named by PIN_TABLE_RUN
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_TABLE_RUN)" || { echo "pin-table: name the run with PIN_TABLE_RUN"; exit 1; }
	python3 flow/pin_table.py $(BUILD_DIR)/views/rocroi_ffd.lef $(PIN_TABLE_RUN) doc/pin_table.rst
