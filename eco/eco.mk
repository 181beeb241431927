# ----------------------------------------------------------------------------
# eco.mk : functional ECO of release 1.4 on release 1.3's routed layout
# ----------------------------------------------------------------------------

# Release 1.3's layout is rebuilt by its own make at its commit, in a clone of this repository's
# history, and the ECO's stages read it from there. The RTL and bench fixes are patches in eco/,
# applied to a copy of rtl/, tb/ and design.json, so that rtl/ and the flow stay those of release 1.3.
ECO_START_COMMIT ?= ea0bb56
ECO_START_SRC    ?= build/start/src
ECO_START        := $(ECO_START_SRC)/build/rocroi_ffd
ECO_DIR          ?= build/eco
ECO_SRC          := $(ECO_DIR)/src
ECO_FINISH       := $(ECO_DIR)/finish
ECO_SIGNOFF_DIR  ?= build/backend/eco_signoff
ECO_PATCHES      := eco/decision_rx_reset.patch eco/bench_reset_cut.patch
ECO_THREADS      ?= 8
ECO_RUN           = $(PINNED) env THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_DIR) nice $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)

# The checks of the fixed RTL and of the ECO's layout run through the flow's own targets, with the
# ECO's folder as their build folder and the fixed RTL's design file.
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_SRC)/design.json

.PHONY: eco-start eco-source eco-synth eco-patch eco-route eco-repair eco-finish eco-equiv eco-signoff \
        eco-signoff-layout eco-bench-release-1.3 eco-reset-sweep eco-views

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The sub-make gets none of this make's variables, so that it runs exactly as release 1.3's make did.
eco-start:
	@if [ ! -d $(ECO_START_SRC)/.git ]; then mkdir -p $(dir $(ECO_START_SRC)); git clone -q --no-local . $(ECO_START_SRC); fi
	git -C $(ECO_START_SRC) checkout -q --detach $(ECO_START_COMMIT)
	@test -z "$$(git -C $(ECO_START_SRC) status --porcelain --untracked-files=no)" \
	    || { echo "eco-start: $(ECO_START_SRC) has local changes"; exit 1; }
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u BUILD_DIR -u DESIGN_JSON -u THREADS -u LANES -u PLACE_ODB \
	    -u ROUTE_SETUP_FLOOR_PS -u ECO_REROUTE $(MAKE) -C $(ECO_START_SRC) --no-print-directory build/rocroi_ffd/final.odb

# ----------------------------------------------------------------------------
# Fixed RTL and its synthesis
# ----------------------------------------------------------------------------

$(ECO_DIR)/source.inputs: FORCE
	$(call fingerprint,design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) eco/source.py,)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.inputs
	python3 eco/source.py $(ECO_SRC) $(ECO_PATCHES)

eco-source: $(ECO_SRC)/design.json

# The flow's own synthesis rule, run with the ECO's folder and design file. This make has no rule for
# the ECO's netlist, so the stages below take it as it stands once eco-synth has run.
eco-synth: $(ECO_SRC)/design.json
	$(ECO_MAKE) synth

# ----------------------------------------------------------------------------
# Patch, route, repair and finish
# ----------------------------------------------------------------------------

$(ECO_DIR)/patch.json: $(ECO_START)/synth.v $(ECO_DIR)/synth.v $(ECO_START)/final.v eco/netlist_patch.py
	nice python3 eco/netlist_patch.py $(ECO_START)/synth.v $(ECO_DIR)/synth.v $(ECO_START)/final.v \
	    $(PLATFORM_DIR)/lib/NLDM $@ | tee $(ECO_DIR)/patch.txt

$(ECO_DIR)/patch.odb: $(ECO_START)/final.odb $(ECO_DIR)/patch.json eco/patch.tcl
	@mkdir -p $(ECO_DIR)/logs
	ECO_START_ODB=$(ECO_START)/final.odb ECO_PATCH=$(ECO_DIR)/patch.json ECO_PATCH_ODB=$@ \
	    $(ECO_RUN) -log $(ECO_DIR)/logs/patch.log eco/patch.tcl > /dev/null \
	    || { grep -E "^(FIGURE|NOTE)|ERROR" $(ECO_DIR)/logs/patch.log; exit 1; }
	@grep -E "^(FIGURE|NOTE)" $(ECO_DIR)/logs/patch.log

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/patch.odb eco/route.tcl
	$(ECO_RUN) -log $(ECO_DIR)/logs/eco_route.log eco/route.tcl > /dev/null \
	    || { grep -E "^(FIGURE|NOTE)|ERROR" $(ECO_DIR)/logs/eco_route.log; exit 1; }
	@grep -E "^(FIGURE|NOTE)" $(ECO_DIR)/logs/eco_route.log

$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/eco_route.odb eco/repair.tcl
	ECO_START_ODB=$(ECO_START)/final.odb $(ECO_RUN) -log $(ECO_DIR)/logs/eco_repair.log eco/repair.tcl > /dev/null \
	    || { grep -E "^(FIGURE|NOTE)|ERROR" $(ECO_DIR)/logs/eco_repair.log; exit 1; }
	@grep -E "^(FIGURE|NOTE)" $(ECO_DIR)/logs/eco_repair.log

# flow/finish.tcl puts the fill back into the gaps that the patch left and writes the final views.
$(ECO_FINISH)/final.odb $(ECO_FINISH)/final.def $(ECO_FINISH)/final.v &: $(ECO_DIR)/eco_repair.odb
	@mkdir -p $(ECO_FINISH)/logs
	FINISH_ODB=$(ECO_DIR)/eco_repair.odb $(PINNED) env THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_FINISH) \
	    nice $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_FINISH)/logs/finish.log flow/finish.tcl > /dev/null
	@grep -E "^FIGURE" $(ECO_FINISH)/logs/finish.log

$(ECO_FINISH)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' $< > $@

$(ECO_FINISH)/final.gds: $(ECO_FINISH)/final.def $(ECO_FINISH)/klayout.lyt flow/def_for_stream.py
	python3 flow/def_for_stream.py $(ECO_FINISH)/final.def $(ECO_FINISH)/final_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(PINNED) nice $(KLAYOUT) -zz \
	    -rd design_name=rocroi_ffd \
	    -rd in_def=$(ECO_FINISH)/final_stream.def \
	    -rd in_files="$(STREAM_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(ECO_FINISH)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINISH)/logs/stream.log 2>&1 \
	    || { tail -20 $(ECO_FINISH)/logs/stream.log; exit 1; }
	@grep -E "ERROR|WARNING" $(ECO_FINISH)/logs/stream.log | sort | uniq -c

$(ECO_FINISH)/route.png: $(ECO_FINISH)/final.def $(ECO_FINISH)/klayout.lyt
	nice $(KLAYOUT) -zz -r flow/layout_image.py \
	    -rd def_file=$(ECO_FINISH)/final.def \
	    -rd image_file=$@ \
	    -rd technology=$(ECO_FINISH)/klayout.lyt \
	    -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd lef_files="$(STREAM_LEFS)" \
	    -rd layers="DIEAREA M2 M3 M4 M5 M6 M7" \
	    -rd width=1600

eco-patch:  $(ECO_DIR)/patch.odb
eco-route:  $(ECO_DIR)/eco_route.odb
eco-repair: $(ECO_DIR)/eco_repair.odb
eco-finish: $(ECO_FINISH)/final.gds $(ECO_FINISH)/route.png

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# The patch is judged by the equivalence check on the patched database, before any routing.
eco-equiv: $(ECO_DIR)/patch.odb $(ECO_DIR)/synth.v
	nice $(SIGNOFF) run signoff/rocroi_ffd_eco.toml --only equiv -D odb=$(ECO_DIR)/patch.odb \
	    --out $(ECO_DIR)/equiv_patch -j $(ECO_THREADS)

# The bench with its new test, on release 1.3's RTL: it must fail the reset-cut test.
eco-bench-release-1.3: $(ECO_SRC)/design.json
	tests/eco/bench_release_1_3.sh $(ECO_SRC) $(ECO_DIR)/bench_release_1_3

# Release 1.4 in one make: the start, the ECO, the sign-off command on the ECO's configuration, then
# the project's own checks on the ECO's layout and on the fixed RTL. Every check runs even when one
# before it fails.
eco-signoff:
	$(MAKE) --no-print-directory eco-start
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-signoff-layout

eco-signoff-layout: $(ECO_DIR)/synth.v $(ECO_FINISH)/final.odb $(ECO_FINISH)/final.gds $(ECO_FINISH)/route.png
	@status=0; \
	$(PINNED) nice $(SIGNOFF) run signoff/rocroi_ffd_eco.toml --out $(ECO_SIGNOFF_DIR) -j $(ECO_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	tests/xcheck/run.sh $(ECO_DIR)/xcheck $(ECO_SRC) || status=1; \
	$(ECO_MAKE) pulse-check PULSE_NETLIST=$(ECO_FINISH)/final.v || status=1; \
	$(ECO_MAKE) clock-report CLOCK_DB=$(ECO_FINISH)/final.odb || status=1; \
	$(ECO_MAKE) scan-shift SCAN_NETLIST=$(ECO_FINISH)/final.v SCAN_SHIFT_DIR=$(ECO_DIR)/scan || status=1; \
	$(ECO_MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_FINISH)/final.v || status=1; \
	$(ECO_MAKE) pulse-delay-check PULSE_DB=$(ECO_FINISH)/final.odb PULSE_FINAL_NETLIST=$(ECO_FINISH)/final.v \
	    PULSE_SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef PULSE_SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef || status=1; \
	exit $$status

# The reset sweep on the fixed RTL, outside CI as the flow's own (about ten minutes on two cores)
eco-reset-sweep: $(ECO_SRC)/design.json
	nice tests/reset_sweep/run.sh $(ECO_DIR)/reset_sweep/sweep $(ECO_SRC)

# Hand-off views of the ECO's layout. The flow's final.* rules would rebuild the layout from the flow's
# stages, so make is told not to remake the ECO's final files (-o).
eco-views:
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO_FINISH) VIEWS_DIR=$(ECO_FINISH)/views VIEWS_CHECK_DIR=$(ECO_FINISH)/views_check -o $(ECO_FINISH)/final.odb -o $(ECO_FINISH)/final.gds \
	    -o $(ECO_FINISH)/final.def -o $(ECO_FINISH)/final.v
