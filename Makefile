# Marabou-PCC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP      := marabou_pcc
BUILD    := build
PLATFORM := sky130hd
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON   ?= python3

# Sources
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC  := constraints/func.sdc

# Kit views
CELL_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF  := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM      := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB  := $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF  := $(BUILD)/kit/$(SRAM).lef

$(SRAM_LIB) $(SRAM_LEF) &: flow/macro_views.sh
	flow/macro_views.sh $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_LIB) $(SRAM_LEF)

# Approved cell list
DONT_USE := $(BUILD)/cells/dont_use.txt

$(DONT_USE): scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     ?= $(FUNC_SDC)

# Layout
FLOW_DIR     := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/base
FLOW_REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/base
FLOW_CONFIG  ?= flow/config.mk

# Tool commands and their recipes
include tools/tools.mk

.PHONY: synth equivalence floorplan place placed_timing pictures check_floorplan

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_RESULT)

# The flow starts from the synthesized netlist, never from its own synthesis.
# A new netlist therefore clears every layout stage after it.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

# The flow tracks its hook files, but not the settings or the common floorplan
# derivation, so a change there clears the floorplan and every stage after it.
$(FLOW_RESULTS)/floorplan.stamp: $(FLOW_CONFIG) flow/config.mk flow/plan.tcl flow/scan_replace.tcl
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/floorplan.stamp \
	$(SRAM_LIB) $(SRAM_LEF) $(DONT_USE)

floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place

placed_timing: place
	STAGE=3_3_place_gp STAGE_REPORT=$(FLOW_REPORTS)/timing_global_place.rpt $(FLOW_TIMING)
	STAGE=3_place STAGE_REPORT=$(FLOW_REPORTS)/timing_detail_place.rpt $(FLOW_TIMING)

pictures: place
	$(FLOW_PICTURES)

check_floorplan: place
	STAGE=3_place $(FLOW_EXPORT_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEF)

# Clock tree, routing and hand-off views follow here.

# Sign-off and the project's own checks follow here.
