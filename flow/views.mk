# ----------------------------------------------------------------------------
# views.mk : hand-off views of the final database and their load checks
# ----------------------------------------------------------------------------

VIEWS_DIR       ?= $(BUILD_DIR)/views
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEW_CORNERS    := SS TT FF
VIEW_MODES      := func shift capture
PYTHON_EXE      ?= python3

# The functional model at every corner, and the test modes at the corners where they are signed off.
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),func_$(corner)) shift_SS shift_FF capture_SS capture_FF

VIEW_BASE     := $(VIEWS_DIR)/rocroi_ffd
VIEW_NETLISTS := $(VIEW_BASE).v $(VIEW_BASE)_physical.v
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(mode)_$(corner).sdc))
VIEW_LIBS     := $(foreach view,$(LIBERTY_VIEWS),$(VIEW_BASE)_$(view).lib)
VIEW_MIN_LIBS := $(foreach view,$(LIBERTY_VIEWS),$(VIEW_BASE)_$(view)_min.lib)
VIEW_FILES    := $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_MIN_LIBS) $(VIEW_SDCS)

VIEWS_THREADS ?= 2
VIEWS_RUN      = nice $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)

export VIEWS_DIR VIEWS_CHECK_DIR

.PHONY: views views-check views-cases

views: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check
	@ls -l $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(VIEW_BASE).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlists and SPEF come from one session, which also lists the database's pins for the checks.
$(VIEW_BASE).lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEWS_CHECK_DIR)/pins.txt &: $(BUILD_DIR)/final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_CHECK_DIR) $(BUILD_DIR)/logs
	$(VIEWS_RUN) -log $(BUILD_DIR)/logs/views_abstract.log flow/views_abstract.tcl > /dev/null
	@! grep -E "^\[ERROR" $(BUILD_DIR)/logs/views_abstract.log

# Each port budget is resolved to the register that the clock-arrival helper picks at the SDC's own
# corner, so that the hand-off SDC sources nothing.
$(VIEW_SDCS): $(VIEW_BASE)_%.sdc: $(BUILD_DIR)/final.odb $(VIEW_SPEFS) flow/views_sdc.tcl flow/views_ports.tcl \
                                  constraints/shift_gate_enables.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(VIEWS_RUN) -log $(BUILD_DIR)/logs/views_$*_sdc.log flow/views_sdc.tcl > /dev/null
	@! grep -E "^\[ERROR" $(BUILD_DIR)/logs/views_$*_sdc.log

# write_timing_model counts the clock port's driving cell into every arc, so the models are written
# from a copy of the hand-off SDC without it.
$(VIEWS_CHECK_DIR)/%.sdc: $(VIEW_BASE)_%.sdc
	@mkdir -p $(@D)
	@test $$(grep -c "^set_driving_cell " $<) -eq 1 || { echo "$<: expected one set_driving_cell line"; exit 1; }
	sed '/^set_driving_cell /d' $< > $@

# Each corner in a session of its own: with several corners loaded, the fast model takes the slow
# corner's clock-to-output. The same session writes the min model beside the max one.
$(VIEW_LIBS): $(VIEW_BASE)_%.lib: $(VIEWS_CHECK_DIR)/%.sdc $(VIEWS_CHECK_DIR)/pins.txt flow/views_liberty.tcl \
                                  flow/views_ports.tcl constraints/shift_gate_enables.tcl
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(VIEWS_RUN) -log $(BUILD_DIR)/logs/views_$*.log flow/views_liberty.tcl > /dev/null
	@! grep -E "^\[ERROR" $(BUILD_DIR)/logs/views_$*.log

$(VIEW_MIN_LIBS): $(VIEW_BASE)_%_min.lib: $(VIEW_BASE)_%.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# ----------------------------------------------------------------------------
# Load checks
# ----------------------------------------------------------------------------

# Each view is loaded by the tool that reads it: the GDS in KLayout, the abstract and each pair of
# timing models as a macro in a small top in OpenROAD, the netlists with the SPEF of each corner and
# that corner's hand-off SDCs in OpenSTA and OpenROAD.
views-check:
	nice $(PYTHON_EXE) flow/views_check_gds.py $(VIEW_BASE).gds $(VIEWS_CHECK_DIR)/pins.txt
	@for view in $(LIBERTY_VIEWS); do \
	    VIEW_LEF=$(VIEW_BASE).lef VIEW_LIB=$(VIEW_BASE)_$$view.lib VIEW_LIB_MIN=$(VIEW_BASE)_$${view}_min.lib \
	    VIEW_SDC=$(VIEWS_CHECK_DIR)/$$view.sdc VIEW_PINS=$(VIEWS_CHECK_DIR)/pins.txt \
	    VIEW_PORTS=$(VIEWS_CHECK_DIR)/rocroi_ffd_$$view.ports VIEW_NETLIST=$(VIEW_BASE).v \
	    VIEW_TOP=$(VIEWS_CHECK_DIR)/top_$$view.v \
	    nice $(OPENROAD) -exit -no_init -threads 1 -log $(VIEWS_CHECK_DIR)/macro_$$view.log \
	        flow/views_check_macro.tcl > /dev/null; status=$$?; \
	    grep -E "^(FAIL|VIEW CHECK|abstract:|liberty:|sdc:)" $(VIEWS_CHECK_DIR)/macro_$$view.log; \
	    grep -q "^VIEW CHECK ok" $(VIEWS_CHECK_DIR)/macro_$$view.log && test $$status -eq 0 || exit 1; \
	done
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEW_BASE).v VIEW_SPEF=$(VIEW_BASE)_$$corner.spef \
	    VIEW_SDCS="$(foreach mode,$(VIEW_MODES),$(VIEW_BASE)_$(mode)_$$corner.sdc)" \
	    VIEW_REPORT=$(VIEWS_CHECK_DIR)/annotation_$$corner.txt \
	    nice sta -no_init -exit flow/views_check_timing.tcl > $(VIEWS_CHECK_DIR)/timing_$$corner.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|VIEW CHECK|netlist:|spef:|sdc:)" $(VIEWS_CHECK_DIR)/timing_$$corner.log; \
	    grep -q "^VIEW CHECK ok" $(VIEWS_CHECK_DIR)/timing_$$corner.log && test $$status -eq 0 || exit 1; \
	done
	VIEW_NETLIST=$(VIEW_BASE)_physical.v VIEW_PINS=$(VIEWS_CHECK_DIR)/pins.txt \
	    nice $(OPENROAD) -exit -no_init -threads 1 -log $(VIEWS_CHECK_DIR)/physical.log flow/views_check_physical.tcl > /dev/null \
	    || { grep -E "^(FAIL|VIEW CHECK)" $(VIEWS_CHECK_DIR)/physical.log; exit 1; }
	@grep -E "^(physical:|VIEW CHECK)" $(VIEWS_CHECK_DIR)/physical.log

# ----------------------------------------------------------------------------
# Spoiled views
# ----------------------------------------------------------------------------

# Each load check must reject its spoiled copy, and for the expected reason. The last case writes the
# shift model with scan_en's case analysis left on the clock gates, so that the registers behind them
# have no clock in its session.
VIEWS_CASE_DIR       ?= $(BUILD_DIR)/cases/views
VIEWS_SHIFT_CASE_DIR ?= $(VIEWS_CASE_DIR)/shift_case

views-cases: $(VIEW_FILES)
	tests/cases/views_spoiled.sh $(VIEWS_DIR) $(VIEWS_CASE_DIR)
	! nice $(PYTHON_EXE) flow/views_check_gds.py $(VIEWS_CASE_DIR)/rocroi_ffd.gds $(VIEWS_CHECK_DIR)/pins.txt \
	    > $(VIEWS_CASE_DIR)/gds.log 2>&1
	grep "^FAIL gds: .* does not load" $(VIEWS_CASE_DIR)/gds.log
	! VIEW_LEF=$(VIEWS_CASE_DIR)/rocroi_ffd.lef VIEW_LIB=$(VIEW_BASE)_func_SS.lib VIEW_LIB_MIN=$(VIEW_BASE)_func_SS_min.lib \
	    VIEW_SDC=$(VIEWS_CHECK_DIR)/func_SS.sdc \
	    VIEW_PINS=$(VIEWS_CHECK_DIR)/pins.txt VIEW_PORTS=$(VIEWS_CHECK_DIR)/rocroi_ffd_func_SS.ports \
	    VIEW_NETLIST=$(VIEW_BASE).v VIEW_TOP=$(VIEWS_CASE_DIR)/top_lef.v \
	    nice $(OPENROAD) -exit -no_init -threads 1 -log $(VIEWS_CASE_DIR)/lef.log flow/views_check_macro.tcl > /dev/null
	grep "^FAIL abstract: pin rx_clk .* is on no edge" $(VIEWS_CASE_DIR)/lef.log
	! VIEW_LEF=$(VIEW_BASE).lef VIEW_LIB=$(VIEWS_CASE_DIR)/rocroi_ffd_func_SS.lib VIEW_LIB_MIN=$(VIEW_BASE)_func_FF_min.lib \
	    VIEW_SDC=$(VIEWS_CHECK_DIR)/func_SS.sdc \
	    VIEW_PINS=$(VIEWS_CHECK_DIR)/pins.txt VIEW_PORTS=$(VIEWS_CHECK_DIR)/rocroi_ffd_func_SS.ports \
	    VIEW_NETLIST=$(VIEW_BASE).v VIEW_TOP=$(VIEWS_CASE_DIR)/top_lib.v \
	    nice $(OPENROAD) -exit -no_init -threads 1 -log $(VIEWS_CASE_DIR)/lib.log flow/views_check_macro.tcl > /dev/null
	grep -m3 "^FAIL liberty: .* slack" $(VIEWS_CASE_DIR)/lib.log
	! VIEW_CORNER=SS VIEW_NETLIST=$(VIEW_BASE).v VIEW_SPEF=$(VIEWS_CASE_DIR)/rocroi_ffd_SS.spef VIEW_SDCS="" \
	    VIEW_REPORT=$(VIEWS_CASE_DIR)/annotation.txt \
	    nice sta -no_init -exit flow/views_check_timing.tcl > $(VIEWS_CASE_DIR)/spef.log 2>&1
	grep "^FAIL spef: 1 drivers with loads have no parasitics" $(VIEWS_CASE_DIR)/spef.log
	! VIEW_CORNER=SS VIEW_NETLIST=$(VIEW_BASE).v VIEW_SPEF=$(VIEW_BASE)_SS.spef \
	    VIEW_SDCS=$(VIEWS_CASE_DIR)/sourced/rocroi_ffd_func_SS.sdc VIEW_REPORT=$(VIEWS_CASE_DIR)/annotation.txt \
	    nice sta -no_init -exit flow/views_check_timing.tcl > $(VIEWS_CASE_DIR)/sourced.log 2>&1
	grep "^FAIL sdc: func: line [0-9]* sources /opt/signoff/sdc.tcl" $(VIEWS_CASE_DIR)/sourced.log
	! VIEW_CORNER=SS VIEW_NETLIST=$(VIEW_BASE).v VIEW_SPEF=$(VIEW_BASE)_SS.spef \
	    VIEW_SDCS=$(VIEWS_CASE_DIR)/unresolved/rocroi_ffd_func_SS.sdc VIEW_REPORT=$(VIEWS_CASE_DIR)/annotation.txt \
	    nice sta -no_init -exit flow/views_check_timing.tcl > $(VIEWS_CASE_DIR)/unresolved.log 2>&1
	grep "^FAIL sdc: func: .*invalid command name \"at_mean_arrival\"" $(VIEWS_CASE_DIR)/unresolved.log
	! VIEW_LEF=$(VIEW_BASE).lef VIEW_LIB=$(VIEW_BASE)_shift_SS.lib VIEW_LIB_MIN=$(VIEWS_CASE_DIR)/rocroi_ffd_shift_SS_min.lib \
	    VIEW_SDC=$(VIEWS_CHECK_DIR)/shift_SS.sdc VIEW_PINS=$(VIEWS_CHECK_DIR)/pins.txt \
	    VIEW_PORTS=$(VIEWS_CHECK_DIR)/rocroi_ffd_shift_SS.ports VIEW_NETLIST=$(VIEW_BASE).v VIEW_TOP=$(VIEWS_CASE_DIR)/top_min.v \
	    nice $(OPENROAD) -exit -no_init -threads 1 -log $(VIEWS_CASE_DIR)/min.log flow/views_check_macro.tcl > /dev/null
	grep -m3 "^FAIL liberty: output hold .* min slack" $(VIEWS_CASE_DIR)/min.log
	@mkdir -p $(VIEWS_SHIFT_CASE_DIR)
	ln -sfn $(abspath $(VIEW_BASE)_SS.spef) $(VIEWS_SHIFT_CASE_DIR)/rocroi_ffd_SS.spef
	cp $(VIEWS_CHECK_DIR)/shift_SS.sdc $(VIEWS_CHECK_DIR)/rocroi_ffd_shift_SS.helper.written.sdc $(VIEWS_SHIFT_CASE_DIR)/
	VIEW_KEEP_SHIFT_CASE=1 VIEWS_DIR=$(VIEWS_SHIFT_CASE_DIR) VIEWS_CHECK_DIR=$(VIEWS_SHIFT_CASE_DIR) \
	    VIEW_MODE=shift VIEW_CORNER=SS $(VIEWS_RUN) -log $(VIEWS_SHIFT_CASE_DIR)/liberty.log flow/views_liberty.tcl > /dev/null
	! VIEW_LEF=$(VIEW_BASE).lef VIEW_LIB=$(VIEWS_SHIFT_CASE_DIR)/rocroi_ffd_shift_SS.lib \
	    VIEW_LIB_MIN=$(VIEWS_SHIFT_CASE_DIR)/rocroi_ffd_shift_SS_min.lib VIEW_SDC=$(VIEWS_CHECK_DIR)/shift_SS.sdc \
	    VIEW_PINS=$(VIEWS_CHECK_DIR)/pins.txt VIEW_PORTS=$(VIEWS_SHIFT_CASE_DIR)/rocroi_ffd_shift_SS.ports \
	    VIEW_NETLIST=$(VIEW_BASE).v VIEW_TOP=$(VIEWS_SHIFT_CASE_DIR)/top.v \
	    nice $(OPENROAD) -exit -no_init -threads 1 -log $(VIEWS_SHIFT_CASE_DIR)/macro.log flow/views_check_macro.tcl > /dev/null
	grep "^FAIL liberty: [0-9]* of [0-9]* registers behind the clock gates have no clock" $(VIEWS_SHIFT_CASE_DIR)/macro.log
