# Clock checks, hand-off views and the timing ECO of the routed block

include tools/views.mk

FINAL_DB      := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds
TYPICAL_LIB   := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CLOCK_DIR     := $(BUILD)/clocks
VIEWS_DIR     := $(BUILD)/views
MODES         := func shift
CHECK_CORNERS := slow typical fast

# Scripts on the final database, one corner and mode a session
LAYOUT_ENV = $(FLOW_SCRIPT_ENV) TYPICAL_LIB=$(TYPICAL_LIB) PDK_ROOT=$(PDK_ROOT) \
	LAYOUT_DB=$(FINAL_DB) PARASITICS=extraction

mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

.PHONY: gds_pins clock_report clock_slew macro_feeds port_report views abstract_check eco

# Block pins on drawing metal
# The stamp marks the GDS as done, since the copy is made in place.
gds_pins: $(FLOW_RESULTS)/6_final.pins

$(FLOW_RESULTS)/6_final.pins: $(FINAL_GDS) flow/gds_pins.py
	$(PYTHON_EXE) flow/gds_pins.py $(FINAL_GDS) $(FLOW_RESULTS)/6_final_pins.gds
	mv $(FLOW_RESULTS)/6_final_pins.gds $(FINAL_GDS)
	touch $@

# Skew and insertion delay of each clock, by mode and corner
CLOCK_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(CLOCK_DIR)/latency_$(mode)_$(corner).rpt))

clock_report: $(CLOCK_REPORTS)

$(CLOCK_DIR)/latency_%.rpt: $(FINAL_DB) scripts/clock_report.tcl scripts/load_corner.tcl
	mkdir -p $(CLOCK_DIR)
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SPEF=$(CLOCK_DIR)/latency_$*.spef CLOCK_REPORT=$@ \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/clock_report.tcl
	rm -f $(CLOCK_DIR)/latency_$*.spef

# Slew at every clock network pin against the constraints' limit
# A pass file is kept apart from the report, so that a failing report stays.
CLOCK_SLEWS := $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(CLOCK_DIR)/slew_$(mode)_$(corner).pass))

clock_slew: $(CLOCK_SLEWS)

$(CLOCK_DIR)/slew_%.pass: $(FINAL_DB) scripts/clock_slew.tcl scripts/load_corner.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(CLOCK_DIR)
	rm -f $@
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SPEF=$(CLOCK_DIR)/slew_$*.spef SLEW_REPORT=$(CLOCK_DIR)/slew_$*.rpt \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/clock_slew.tcl
	rm -f $(CLOCK_DIR)/slew_$*.spef
	touch $@

# Worst slack of each interface's port paths, for the integration notes
PORT_REPORTS := $(foreach corner,slow fast,$(CLOCK_DIR)/ports_func_$(corner).rpt)

port_report: $(PORT_REPORTS)

$(CLOCK_DIR)/ports_%.rpt: $(FINAL_DB) scripts/port_report.tcl scripts/load_corner.tcl constraints/func.sdc
	mkdir -p $(CLOCK_DIR)
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SPEF=$(CLOCK_DIR)/ports_$*.spef PORT_REPORT=$@.new \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/port_report.tcl
	rm -f $(CLOCK_DIR)/ports_$*.spef
	mv $@.new $@

# Supply vias at both faces of every macro
FEEDS_REPORT := $(BUILD)/power/macro_feeds.rpt

macro_feeds: $(FEEDS_REPORT)

$(FEEDS_REPORT): $(FINAL_DB) scripts/macro_feeds.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(FINAL_DB) FEEDS_REPORT=$@.new $(LAYOUT_SCRIPT) scripts/macro_feeds.tcl
	mv $@.new $@

# Hand-off views
# Liberty and SPEF come for each corner from a session with that corner alone.
# The timing views are written without the ports' driving cells, since the
# top brings its own drivers. With this timer the slow view came out the same
# with them, but other timers count them into every arc.
VIEW_CORNERS := slow typical fast

VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(VIEWS_DIR)/approved_cells.txt $(VIEWS_DIR)/cell_list.py

views: $(VIEWS)

# The approved cell list goes with the script that builds it from the kit.
$(VIEWS_DIR)/approved_cells.txt: $(DONT_USE)
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/cells/approved.txt $@

$(VIEWS_DIR)/cell_list.py: scripts/cell_list.py
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_RESULTS)/6_final.pins
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) scripts/view_lef.tcl
	mkdir -p $(VIEWS_DIR)
	LEF_VIEW=$@ $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/view_lef.tcl

$(VIEWS_DIR)/func_no_drivers.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef &: $(FINAL_DB) $(VIEWS_DIR)/func_no_drivers.sdc \
		scripts/view_timing.tcl scripts/load_corner.tcl
	MODE=func MODE_SDC=$(VIEWS_DIR)/func_no_drivers.sdc CORNER=$* SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  TIMING_MODEL=$(VIEWS_DIR)/$(TOP)_$*.lib TIMING_MODEL_NAME=$(TOP)_$* \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/view_timing.tcl

$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DB) constraints/%.sdc scripts/view_sdc.tcl scripts/load_corner.tcl
	mkdir -p $(VIEWS_DIR)
	MODE=$* CORNER=slow SPEF=$(VIEWS_DIR)/$*_sdc.spef SDC_VIEW=$@ \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/view_sdc.tcl
	rm -f $(VIEWS_DIR)/$*_sdc.spef

# Abstract against the block
# The slow abstract sits in a top generated from the netlist view, under the
# block's clocks, port delays, loads and derates, and its port paths are
# compared with the same paths on the routed database. A pass file is kept
# apart from the report, so that a failing report stays.
ABSTRACT_CORNER := slow
ABSTRACT_LIB    := $(VIEWS_DIR)/$(TOP)_$(ABSTRACT_CORNER).lib
ABSTRACT_TOP    := $(VIEWS_DIR)/abstract_check_top.v
ABSTRACT_BLOCK  := $(VIEWS_DIR)/abstract_check_block.txt

abstract_check: $(VIEWS_DIR)/abstract_check.pass

$(ABSTRACT_TOP): $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).lef $(ABSTRACT_LIB) scripts/abstract_top.py
	$(PYTHON) scripts/abstract_top.py --netlist $(VIEWS_DIR)/$(TOP).v --lef $(VIEWS_DIR)/$(TOP).lef \
	  --liberty $(ABSTRACT_LIB) --block $(TOP) --output $@

$(ABSTRACT_BLOCK): $(FINAL_DB) $(VIEWS_DIR)/func_no_drivers.sdc scripts/abstract_check.tcl scripts/load_corner.tcl
	ABSTRACT_SIDE=block MODE=func MODE_SDC=$(VIEWS_DIR)/func_no_drivers.sdc CORNER=$(ABSTRACT_CORNER) \
	  SPEF=$(VIEWS_DIR)/abstract_check_block.spef ABSTRACT_FIGURES=$@ \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/abstract_check.tcl
	rm -f $(VIEWS_DIR)/abstract_check_block.spef

$(VIEWS_DIR)/abstract_check.pass: $(ABSTRACT_TOP) $(ABSTRACT_BLOCK) $(ABSTRACT_LIB) $(VIEWS_DIR)/$(TOP).lef \
		$(VIEWS_DIR)/func_no_drivers.sdc scripts/abstract_check.tcl
	rm -f $@
	ABSTRACT_SIDE=abstract MODE=func MODE_SDC=$(VIEWS_DIR)/func_no_drivers.sdc CORNER=$(ABSTRACT_CORNER) \
	  ABSTRACT_LEF=$(VIEWS_DIR)/$(TOP).lef ABSTRACT_LIB=$(ABSTRACT_LIB) ABSTRACT_TOP=$(ABSTRACT_TOP) \
	  ABSTRACT_FIGURES=$(ABSTRACT_BLOCK) ABSTRACT_REPORT=$(VIEWS_DIR)/abstract_check.rpt \
	  $(LAYOUT_ENV) $(LAYOUT_SCRIPT) scripts/abstract_check.tcl
	touch $@

# Timing ECO on the routed block
# It runs in a results folder of its own (flow variant eco) on a copy of the
# routed database, then the flow's final report and GDS follow there.
ECO_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/eco

eco: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
