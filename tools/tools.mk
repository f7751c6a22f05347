# Synthesis with gatesyn, layout with laypnr in the OpenROAD flow scripts,
# equivalence with eqcheck

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

# Threads are pinned to their own cores, because other jobs run on the machine.
# The layout tool's results follow its thread count, so release 3.2's layout
# is rebuilt only with the eight threads it was made with.
SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= 3-6
FLOW_CORES    ?= 8
FLOW_CPUS     ?= 7-14

# Synthesis

SYNTH_STAGES := $(SYNTH_DIR)/stages

$(STAMPS)/synth.stamp: $(sort tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) $(DONT_USE) $(SRAM_LIB) $(SRAM_LEF)) FORCE
	$(content_stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_STAGES)
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_CELL_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE=$(DONT_USE) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(SYNTH_STAGES) \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_NETLIST=$@ \
	taskset -c $(SYNTH_CPUS) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with copies of its inputs one level down.

EQUIVALENCE_DIR    := $(BUILD)/eqcheck
EQUIVALENCE_RESULT := $(EQUIVALENCE_DIR)/result.json

$(EQUIVALENCE_RESULT): $(SYNTH_NETLIST) tools/equivalence.yaml
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQUIVALENCE_DIR)/in/stages
	cp $(SLOW_LIB) $(EQUIVALENCE_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIVALENCE_DIR)/in/sram.lib
	cp tools/equivalence.yaml $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && \
	  taskset -c $(SYNTH_CPUS) $(EQCHECK) --config job.yaml 2>&1 | tee run.log

# Synthesis at the other legal LANES values
# Each value gets its own folder, and a netlist without cells fails.

LANES_VALUES   ?= 6 7
LANES_DIR      := $(BUILD)/lanes
LANES_NETLISTS := $(foreach lanes,$(LANES_VALUES),$(LANES_DIR)/synth$(lanes)/$(TOP).v)

$(LANES_DIR)/synth%/$(TOP).v: $(STAMPS)/synth.stamp
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_TOP=$(TOP) \
	SYNTH_PARAMETERS=LANES=$* \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_CELL_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE=$(DONT_USE) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(@D)/stages \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_NETLIST=$(@D)/netlist.v \
	taskset -c $(SYNTH_CPUS) $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; echo "LANES $*: synthesis failed, see $(@D)/synth.log"; exit 1; }
	cells=$$(awk '$$1 == "cells" { print $$2 }' $(@D)/reports/results.rpt); \
	instances=$$(grep -cE '^ *sky130_[A-Za-z0-9_]+ +[^ ]+ *\(' $(@D)/netlist.v || true); \
	if [ -z "$$cells" ] || [ "$$cells" -eq 0 ] || [ "$$instances" -eq 0 ]; then \
	  echo "LANES $*: netlist has no cells (report: '$$cells', instances: $$instances)"; exit 1; \
	fi
	mv $(@D)/netlist.v $@

LANES_SUMMARY = for lanes in $(LANES_VALUES); do \
	  cells=$$(awk '$$1 == "cells" { print $$2 }' $(LANES_DIR)/synth$$lanes/reports/results.rpt); \
	  [ -n "$$cells" ] && [ "$$cells" -gt 0 ] || { echo "LANES $$lanes: no cell count"; exit 1; }; \
	  echo "LANES $$lanes: synthesis PASS, $$cells cells"; \
	done

# Equivalence of the placed netlist with the RTL
# The scan chains are stitched into the placed netlist, so scan_en is held low
# and scan_out, tied low in the RTL, is taken off both sides. Cells without
# signal pins (taps) are left out when the netlist is written.

PLACED_EQUIVALENCE_DIR     := $(BUILD)/eq_placed
PLACED_NETLIST             := $(PLACED_EQUIVALENCE_DIR)/3_place.v
PLACED_EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
PLACED_EQUIVALENCE_CHECK   ?= $(PLACED_EQUIVALENCE_DIR)/check
PLACED_EQUIVALENCE_RESULT  := $(PLACED_EQUIVALENCE_CHECK)/result.json

$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb flow/export_verilog.tcl
	mkdir -p $(@D)
	$(FLOW_SCRIPT_ENV) STAGE=3_place NETLIST=$@ taskset -c $(SYNTH_CPUS) $(LAYPNR) -exit flow/export_verilog.tcl

$(PLACED_EQUIVALENCE_RESULT): $(PLACED_EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) \
		scripts/drop_outputs.py tools/placed_equivalence.yaml
	rm -rf $(PLACED_EQUIVALENCE_CHECK)
	mkdir -p $(PLACED_EQUIVALENCE_CHECK)/in
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(PLACED_EQUIVALENCE_CHECK)/in/findings.txt -o $(PLACED_EQUIVALENCE_CHECK)/in/ref.v $(RTL_FILES)
	$(PYTHON) scripts/drop_outputs.py --top $(TOP) --port scan_out \
	  $(PLACED_EQUIVALENCE_NETLIST) $(PLACED_EQUIVALENCE_CHECK)/in/net.v
	cp -r $(SYNTH_STAGES) $(PLACED_EQUIVALENCE_CHECK)/in/stages
	cp $(SLOW_LIB) $(PLACED_EQUIVALENCE_CHECK)/in/cells.lib
	cp $(SRAM_LIB) $(PLACED_EQUIVALENCE_CHECK)/in/sram.lib
	cp tools/placed_equivalence.yaml $(PLACED_EQUIVALENCE_CHECK)/job.yaml
	cd $$(realpath $(PLACED_EQUIVALENCE_CHECK)) && \
	  taskset -c $(SYNTH_CPUS) $(EQCHECK) --config job.yaml 2>&1 | tee run.log

# Layout
# The flow would resynthesize unless make is told that its netlist is current.

FLOW_MAKE = taskset -c $(FLOW_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	BLOCK_ROOT=$(CURDIR) \
	NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(LAYPNR) \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_SCRIPT_ENV = BLOCK_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) \
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF)

# Timing of a saved stage, named by STAGE and STAGE_REPORT
FLOW_TIMING = $(FLOW_SCRIPT_ENV) taskset -c $(FLOW_CPUS) $(LAYPNR) -exit flow/placed_timing.tcl

# A saved stage as DEF for the open tools, named by STAGE
FLOW_EXPORT_DEF = $(FLOW_SCRIPT_ENV) taskset -c $(FLOW_CPUS) $(LAYPNR) -exit flow/export_def.tcl

# Checks on the placed design
FLOW_PLACE_CHECKS = $(FLOW_SCRIPT_ENV) FUNC_SDC=$(FUNC_SDC) taskset -c $(FLOW_CPUS) $(LAYPNR) -exit flow/place_checks.tcl

FLOW_PICTURES = STAGE=3_place $(FLOW_EXPORT_DEF) && \
	$(FLOW_SCRIPT_ENV) taskset -c $(FLOW_CPUS) $(LAYPNR) -exit flow/congestion.tcl && \
	$(FLOW_SCRIPT_ENV) QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit flow/pictures.tcl

# Power of a saved stage on a bench run: the stage's netlist and power
# report by laypnr, its activity from Verilator, on their own cores
STAGE_POWER_CPUS    ?= 8-11
STAGE_POWER_THREADS ?= 4

STAGE_NETLIST = $(FLOW_SCRIPT_ENV) STAGE=$(STAGE) NETLIST=$@ \
	taskset -c $(STAGE_POWER_CPUS) $(LAYPNR) -threads $(STAGE_POWER_THREADS) -exit flow/export_verilog.tcl \
	> $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }

STAGE_ACTIVITY = ACTIVITY_CPUS=$(STAGE_POWER_CPUS) ACTIVITY_JOBS=$(STAGE_POWER_THREADS) tools/stage_activity.sh

STAGE_POWER_REPORT = $(FLOW_SCRIPT_ENV) STAGE=$(STAGE) CORE_PERIOD_NS=$(PERIOD_NS) \
	TT_LIB=$(TYPICAL_LIB) FUNC_SDC=$(FUNC_SDC) SPEF=$(SPEF) \
	ACTIVITY=$(STAGE_POWER_DIR)/activity.saif ACTIVITY_SCOPE=$(STAGE_POWER_SCOPE) \
	UNANNOTATED_LIMIT_PERCENT=$(UNANNOTATED_LIMIT_PERCENT) \
	POWER_TABLE=$(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).tsv.part \
	POWER_SUMMARY=$(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).txt \
	POWER_UNANNOTATED=$(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).unannotated \
	taskset -c $(STAGE_POWER_CPUS) $(LAYPNR) -threads $(STAGE_POWER_THREADS) -exit flow/stage_power.tcl \
	> $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).log 2>&1 || { tail -n 20 $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).log; exit 1; }; \
	tail -n 3 $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).log; \
	mv $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).tsv.part $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).tsv

# Instances, masters and connections of a saved stage for the area report,
# by laypnr on their own cores. The database is AREA_DB and the table AREA_TABLE.
AREA_CPUS    ?= 7-10
AREA_THREADS ?= 4

AREA_STAGE_TABLE = taskset -c $(AREA_CPUS) $(LAYPNR) -threads $(AREA_THREADS) -exit scripts/area_stage.tcl
