# ----------------------------------------------------------------------------
# backend.mk : clock trees, routing, finish and sign-off targets
# ----------------------------------------------------------------------------

KLAYOUT         ?= klayout
SIGNOFF         ?= signoff
PLACE_ODB       ?= $(BUILD_DIR)/place.odb
SIGNOFF_DIR     ?= build/backend/signoff
# A release run gives SIGNOFF_FLAGS=--record, which writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS   ?=
BACKEND_THREADS ?= 8
PIN_CPUS        ?=
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

PINNED      := $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))
BACKEND_RUN  = $(PINNED) env THREADS=$(BACKEND_THREADS) nice $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS)

# Detailed routing starts only with setup within 15 ps at global route. A pass that is routed only to be
# measured can lower the floor; an empty value gives the script's floor of 10% of the core period.
ROUTE_SETUP_FLOOR_PS ?= -15

# The repairs on the routed database take off only the routes that they broke (flow/eco_routes.tcl).
# ECO_REROUTE=all takes off every signal wire and routes the block again, as up to run 21.
ECO_REROUTE ?= changed

export PLACE_ODB
export ROUTE_SETUP_FLOOR_PS
export ECO_REROUTE

# The stage scripts read the thread count from the environment, which BACKEND_RUN sets for each recipe
# alone: a target-specific variable would reach the front stages too, as make hands it to prerequisites.

.PHONY: cts route eco eco-fix eco-vt eco-skew eco-size finish clock-report signoff wire-rc wire-rc-cases

cts:    $(BUILD_DIR)/cts.odb
route:  $(BUILD_DIR)/route.odb
eco:    $(BUILD_DIR)/eco.odb
eco-fix: $(BUILD_DIR)/eco_fix.odb
eco-vt:  $(BUILD_DIR)/eco_vt.odb
eco-skew: $(BUILD_DIR)/eco_skew.odb
eco-size: $(BUILD_DIR)/eco_size.odb
finish: $(BUILD_DIR)/final.gds $(BUILD_DIR)/route.png

# ----------------------------------------------------------------------------
# Input fingerprints
# ----------------------------------------------------------------------------

$(BUILD_DIR)/cts.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/cts.tcl flow/clock_trunks.tcl flow/clock_balance.tcl,)

$(BUILD_DIR)/cts_repair.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/cts_repair.tcl,)

$(BUILD_DIR)/global_route.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/global_route.tcl,$(ROUTE_SETUP_FLOOR_PS))

$(BUILD_DIR)/route.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/route.tcl,)

$(BUILD_DIR)/eco.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/eco.tcl flow/eco_routes.tcl flow/eco_route.tcl flow/extract.tcl constraints/flow_shift_ports.sdc,ECO_REROUTE=$(ECO_REROUTE))

$(BUILD_DIR)/finish.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/finish.tcl,)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/cts_tree.odb: $(PLACE_ODB) $(BUILD_DIR)/cts.inputs
	@mkdir -p $(BUILD_DIR)/logs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/cts.log flow/cts.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/cts.log

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts_tree.odb $(BUILD_DIR)/cts_repair.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/cts_repair.log flow/cts_repair.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/cts_repair.log

# global_route.tcl stops with an error when the design overflows or misses setup by more than the floor.
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/global_route.inputs
	@mkdir -p $(BUILD_DIR)/logs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/global_route.log flow/global_route.tcl > /dev/null \
	    || { grep -E "^(FIGURE|STOP)|ERROR" $(BUILD_DIR)/logs/global_route.log; exit 1; }
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/global_route.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/global_route.odb $(BUILD_DIR)/route.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/route.log flow/route.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/route.log

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/eco.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/eco.log flow/eco.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/eco.log

$(BUILD_DIR)/eco_fix.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/eco_fix.tcl flow/eco_routes.tcl flow/eco_route.tcl flow/extract.tcl constraints/flow_shift_ports.sdc,ECO_REROUTE=$(ECO_REROUTE))

$(BUILD_DIR)/eco_fix.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_fix.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/eco_fix.log flow/eco_fix.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/eco_fix.log

# Threshold swaps only, on the last extraction; nothing is routed again.
$(BUILD_DIR)/eco_vt.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/eco_vt.tcl constraints/flow_shift_ports.sdc,)

$(BUILD_DIR)/eco_vt.odb: $(BUILD_DIR)/eco_fix.odb $(BUILD_DIR)/eco_vt.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/eco_vt.log flow/eco_vt.tcl > /dev/null \
	    || { grep -E "^(FIGURE|FAIL)|ERROR" $(BUILD_DIR)/logs/eco_vt.log; exit 1; }
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/eco_vt.log

# Spoiled input: with size-ups allowed, the stage must stop on its footprint check and write nothing.
ECO_VT_CASE_DIR ?= $(BUILD_DIR)/cases/eco_vt
.PHONY: eco-vt-case
eco-vt-case: $(BUILD_DIR)/eco_fix.odb
	@rm -rf $(ECO_VT_CASE_DIR); mkdir -p $(ECO_VT_CASE_DIR)/logs
	ln -sfn $(abspath $(BUILD_DIR))/eco_fix.odb $(ECO_VT_CASE_DIR)/eco_fix.odb
	ln -sfn $(abspath $(BUILD_DIR))/eco_fix_after.spef $(ECO_VT_CASE_DIR)/eco_fix_after.spef
	! BUILD_DIR=$(ECO_VT_CASE_DIR) ECO_VT_SEQUENCE=sizeup,vt_swap \
	    $(BACKEND_RUN) -log $(ECO_VT_CASE_DIR)/logs/eco_vt.log flow/eco_vt.tcl > /dev/null
	grep -m 3 -E "^FAIL .* changed from" $(ECO_VT_CASE_DIR)/logs/eco_vt.log
	test ! -e $(ECO_VT_CASE_DIR)/eco_vt.odb
	@echo "eco-vt-case: the footprint check stopped the stage on size-ups"

# Spoiled input: one routed net has lost its wire. The route check of the repair stages must name it,
# and the skew stage, which routes nothing, must stop on it and write nothing.
ECO_SKEW_CASE_DIR ?= $(BUILD_DIR)/cases/eco_skew
.PHONY: eco-skew-case
eco-skew-case: $(BUILD_DIR)/eco_vt.odb
	@rm -rf $(ECO_SKEW_CASE_DIR); mkdir -p $(ECO_SKEW_CASE_DIR)/logs
	ln -sfn $(abspath $(BUILD_DIR))/eco_fix_after.spef $(ECO_SKEW_CASE_DIR)/eco_fix_after.spef
	ECO_CASE_IN=$(BUILD_DIR)/eco_vt.odb ECO_CASE_OUT=$(ECO_SKEW_CASE_DIR)/eco_vt.odb \
	    $(BACKEND_RUN) -log $(ECO_SKEW_CASE_DIR)/logs/eco_wire_lost.log tests/cases/eco/wire_lost.tcl > /dev/null
	grep -m 1 "^NOTE eco_wire_lost: the route check names" $(ECO_SKEW_CASE_DIR)/logs/eco_wire_lost.log
	! BUILD_DIR=$(ECO_SKEW_CASE_DIR) ECO_SKEW_SETUP_PS=-1000 \
	    $(BACKEND_RUN) -log $(ECO_SKEW_CASE_DIR)/logs/eco_skew.log flow/eco_skew.tcl \
	    > $(ECO_SKEW_CASE_DIR)/logs/eco_skew.out 2>&1
	grep -m 1 -E "eco_skew: .* has no wire" $(ECO_SKEW_CASE_DIR)/logs/eco_skew.out
	test ! -e $(ECO_SKEW_CASE_DIR)/eco_skew.odb
	@echo "eco-skew-case: the route check and the skew stage both stopped on the lost wire"

# Clock leaf flavours for the last setup misses; nothing is routed again.
$(BUILD_DIR)/eco_skew.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/eco_skew.tcl constraints/flow_shift_ports.sdc,)

$(BUILD_DIR)/eco_skew.odb: $(BUILD_DIR)/eco_vt.odb $(BUILD_DIR)/eco_skew.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/eco_skew.log flow/eco_skew.tcl > /dev/null \
	    || { grep -E "^(FIGURE|NOTE)|ERROR" $(BUILD_DIR)/logs/eco_skew.log; exit 1; }
	@grep -E "^(FIGURE|NOTE eco_skew: [^t])" $(BUILD_DIR)/logs/eco_skew.log

# Buffer sizes judged on the extraction, and a reroute of the nets that they broke.
$(BUILD_DIR)/eco_size.inputs: FORCE
	$(call fingerprint,$(SETTINGS) flow/open_corners.tcl flow/eco_size.tcl flow/eco_routes.tcl flow/eco_route.tcl flow/extract.tcl constraints/flow_shift_ports.sdc,)

$(BUILD_DIR)/eco_size.odb: $(BUILD_DIR)/eco_skew.odb $(BUILD_DIR)/eco_size.inputs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/eco_size.log flow/eco_size.tcl > /dev/null \
	    || { grep -E "^(FIGURE|NOTE)|ERROR" $(BUILD_DIR)/logs/eco_size.log; exit 1; }
	@grep -E "^(FIGURE|NOTE eco_size: [^t])" $(BUILD_DIR)/logs/eco_size.log

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/eco_size.odb $(BUILD_DIR)/finish.inputs
	@mkdir -p $(BUILD_DIR)/logs
	$(BACKEND_RUN) -log $(BUILD_DIR)/logs/finish.log flow/finish.tcl > /dev/null
	@grep -E "^FIGURE" $(BUILD_DIR)/logs/finish.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

# The DEF is read with absolute LEF paths, because KLayout counts relative ones from the DEF's folder.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' $< > $@

# The SRAM views are abstracts without layout, so their cells stay empty in the stream.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(BUILD_DIR)/klayout.lyt flow/def_for_stream.py
	python3 flow/def_for_stream.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(PINNED) nice $(KLAYOUT) -zz \
	    -rd design_name=rocroi_ffd \
	    -rd in_def=$(BUILD_DIR)/final_stream.def \
	    -rd in_files="$(STREAM_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/stream.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/stream.log; exit 1; }
	@grep -E "ERROR|WARNING" $(BUILD_DIR)/logs/stream.log | sort | uniq -c

$(BUILD_DIR)/route.png: $(BUILD_DIR)/final.def $(BUILD_DIR)/klayout.lyt
	nice $(KLAYOUT) -zz -r flow/layout_image.py \
	    -rd def_file=$(BUILD_DIR)/final.def \
	    -rd image_file=$@ \
	    -rd technology=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd lef_files="$(STREAM_LEFS)" \
	    -rd layers="DIEAREA M2 M3 M4 M5 M6 M7" \
	    -rd width=1600

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# CLOCK_DB names an earlier stage's database (the tree's, for one) to read the trees there.
CLOCK_DB ?= $(BUILD_DIR)/final.odb

clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) $(PINNED) nice $(OPENROAD) -exit -no_init flow/clock_report.tcl \
	    > $(BUILD_DIR)/clock_report.txt; status=$$?; grep -v "^FIGURE" $(BUILD_DIR)/clock_report.txt; exit $$status

# Spoiled inputs: with shift's case analysis left on the clock gates' test enables, the registers behind
# them have no clock; with a delay cell at the rx root, every rx sink arrives over the insertion limit.
# The script must fail on each, for that reason.
CLOCK_CASE_DB  ?= $(BUILD_DIR)/final.odb
CLOCK_CASE_DIR ?= $(BUILD_DIR)/cases/clock
.PHONY: clock-report-case
clock-report-case:
	@mkdir -p $(BUILD_DIR)/cases $(CLOCK_CASE_DIR)
	! CLOCK_KEEP_SHIFT_CASE=1 CLOCK_DB=$(CLOCK_CASE_DB) $(PINNED) nice $(OPENROAD) -exit -no_init flow/clock_report.tcl \
	    > $(BUILD_DIR)/cases/clock_report_kept_case.txt
	grep -E "^FAIL .* sinks without a clock arrival" $(BUILD_DIR)/cases/clock_report_kept_case.txt
	CLOCK_CASE_IN=$(CLOCK_CASE_DB) CLOCK_CASE_OUT=$(CLOCK_CASE_DIR)/slow_rx_root.odb $(PINNED) nice $(OPENROAD) -exit -no_init \
	    tests/cases/clock/slow_rx_root.tcl > $(CLOCK_CASE_DIR)/slow_rx_root.log
	grep "^NOTE slow_rx_root" $(CLOCK_CASE_DIR)/slow_rx_root.log
	! BUILD_DIR=$(CLOCK_CASE_DIR) CLOCK_DB=$(CLOCK_CASE_DIR)/slow_rx_root.odb $(PINNED) nice $(OPENROAD) -exit -no_init \
	    flow/clock_report.tcl > $(CLOCK_CASE_DIR)/clock_report_slow_rx_root.txt
	grep -E "^FAIL rx shift SS: insertion [0-9.]+ ps over 350 ps" $(CLOCK_CASE_DIR)/clock_report_slow_rx_root.txt

# The sign-off command, then the project's own checks of the targets that it does not measure. Every
# check runs even when one before it fails, and the target fails if any did.
signoff: $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	@status=0; \
	$(PINNED) nice $(SIGNOFF) run signoff/rocroi_ffd.toml --out $(SIGNOFF_DIR) -j $(BACKEND_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-place count xcheck || status=1; \
	$(MAKE) --no-print-directory count CHECK_STAGE=final CHECK_DB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory pulse-check PULSE_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory pulse-delay-check PULSE_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef \
	    PULSE_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Wire RC fit
# ----------------------------------------------------------------------------

# The fit reads a routed database and its SS extraction from sign-off, and rewrites flow/wire_rc.tcl.
WIRE_RC_ODB  ?= $(BUILD_DIR)/final.odb
WIRE_RC_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
WIRE_RC_RUN  ?= run 09

wire-rc:
	@mkdir -p $(BUILD_DIR)
	nice python3 flow/fit_wire_rc.py fit --odb $(WIRE_RC_ODB) --lengths $(BUILD_DIR)/wire_lengths.tsv \
	    --spef $(WIRE_RC_SPEF) --run "$(WIRE_RC_RUN)" --output flow/wire_rc.tcl

# A renamed and a truncated copy of the extraction must both be refused.
wire-rc-cases:
	@test -s $(BUILD_DIR)/wire_lengths.tsv || { echo "no $(BUILD_DIR)/wire_lengths.tsv: run make wire-rc first"; exit 1; }
	nice tests/cases/wire_rc_foreign_spef.sh $(BUILD_DIR)/wire_lengths.tsv $(WIRE_RC_SPEF) $(BUILD_DIR)/cases/wire_rc

include flow/views.mk
