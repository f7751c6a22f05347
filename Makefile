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

# The simulation scripts read the kit's root from the environment, which CI
# may start empty.
export PDK_ROOT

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

# Content stamps
# The checkout is laid anew in every session, so the dates of its files say
# nothing about change. A stamp holds the hashes of its inputs and is
# rewritten only when they differ, and a stage depends on its stamp. The
# hashes go first to a file named by the shell's process, because CI runs
# makes side by side that each check the same stamp.
STAMPS := $(BUILD)/stamps

define content_stamp
	mkdir -p $(@D)
	sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Tool commands and their recipes
include tools/tools.mk

.PHONY: synth equivalence lanes_synth floorplan place placed_timing pictures check_floorplan place_checks \
	placed_equivalence

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_RESULT)

# The other legal LANES values, for scripts/check_lanes.sh
lanes_synth: $(LANES_NETLISTS)
	$(LANES_SUMMARY)

# The flow starts from the synthesized netlist, never from its own synthesis,
# and every setting or hook up to placement can move the floorplan. A change
# in any of them clears every layout stage.
PLACE_HOOKS := flow/plan.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/scan_replace.tcl flow/scan_stitch.tcl flow/spares.tcl flow/post_global_place.tcl
LAYOUT_INPUTS := $(SYNTH_NETLIST) $(SYNTH_SDC) $(FUNC_SDC) $(FLOW_CONFIG) flow/config.mk $(PLACE_HOOKS) \
	$(SRAM_LIB) $(SRAM_LEF) $(DONT_USE)

$(STAMPS)/layout.stamp: $(sort $(LAYOUT_INPUTS)) FORCE
	$(content_stamp)

# A make of the change's checks points FLOW_RESULTS at the change's results,
# where no stage of the base flow may run.
ifndef ECO_SUBMAKE
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/layout.stamp
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) place
endif

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

placed_timing: place
	STAGE=3_3_place_gp STAGE_REPORT=$(FLOW_REPORTS)/timing_global_place.rpt $(FLOW_TIMING)
	STAGE=3_place STAGE_REPORT=$(FLOW_REPORTS)/timing_detail_place.rpt $(FLOW_TIMING)

pictures: place
	$(FLOW_PICTURES)

check_floorplan: place
	STAGE=3_place $(FLOW_EXPORT_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEF) --pending signoff/pending

# The floorplan check seen to fail on each cell-area budget: the logic's, the
# spares' and the whole's, each set under the placed area with the others
# left as they are
FLOORPLAN_BAD_DIR ?= $(BUILD)/check_floorplan_bad
FLOORPLAN_BAD_CASES := logic:floorplan_over_budget:'logic cell area [0-9]* um2 is above the budget of 265900 um2' \
	spares:floorplan_spares_over_budget:'spare cell area [0-9]* um2 is above the budget of 5000 um2' \
	whole:floorplan_total_over_budget:'cell area [0-9]* um2 ([0-9.]*%) is above the budget of 300000 um2'

.PHONY: check_floorplan_bad
check_floorplan_bad: check_floorplan
	rm -rf $(FLOORPLAN_BAD_DIR)
	mkdir -p $(FLOORPLAN_BAD_DIR)
	for entry in $(FLOORPLAN_BAD_CASES); do \
	  label=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; expected=$${rest#*:}; \
	  status=0; \
	  $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) --config tests/cases/$$case.mk \
	    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEF) --pending signoff/pending \
	    > $(FLOORPLAN_BAD_DIR)/$$label.log || status=$$?; \
	  cat $(FLOORPLAN_BAD_DIR)/$$label.log; \
	  test $$status -eq 1 || { echo "floorplan check on the low $$label budget: exit $$status, expected 1"; exit 1; }; \
	  grep '^FAIL ' $(FLOORPLAN_BAD_DIR)/$$label.log > $(FLOORPLAN_BAD_DIR)/$$label.failures; \
	  grep -qx "FAIL $$expected" $(FLOORPLAN_BAD_DIR)/$$label.failures || { echo "no failure on the $$label budget"; exit 1; }; \
	  test $$(wc -l < $(FLOORPLAN_BAD_DIR)/$$label.failures) -eq 1 || { echo "failures other than the $$label budget"; exit 1; }; \
	  echo "floorplan check fails on the low $$label budget as expected"; \
	done

# Constraints, macros and supply on the placed design, for CI
place_checks: place
	$(FLOW_PLACE_CHECKS)

# Equivalence of the placed netlist, scan chains included, with the RTL
placed_equivalence: $(PLACED_EQUIVALENCE_RESULT)

# Clock tree, repair, routing, fill and GDS
# The flow's finish step writes the final DEF, netlist and SPEF from the
# router, and the pin shapes are then copied to drawing metal in the GDS.
.PHONY: route final_picture

BACKEND_HOOKS := flow/cts.tcl flow/clock_plan.tcl flow/post_cts.tcl flow/take_tap.tcl flow/modes.tcl flow/layers.tcl flow/padding.tcl flow/post_detail_route.tcl flow/clock_trim.tcl flow/clock_trim_rules.tcl flow/timing_eco.tcl \
	flow/global_route.tcl flow/post_global_route.tcl flow/pre_detail_route.tcl flow/route_antennas.tcl
BACKEND_INPUTS := $(BACKEND_HOOKS) flow/backend.mk tools/backend.mk tools/routed_repair.tcl constraints/shift.sdc \
	flow/clock_insertion_release11.txt scripts/clock_report.tcl scripts/load_corner.tcl

$(STAMPS)/backend.stamp: $(sort $(BACKEND_INPUTS)) FORCE
	$(content_stamp)

ifndef ECO_SUBMAKE
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/backend.stamp
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) finish
endif

route: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory gds_pins

# Picture of the spare groups over the routed layout, for the run records
.PHONY: spare_picture
spare_picture: route
	mkdir -p $(FLOW_DIR)/pictures
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(FINAL_GDS) --def $(FINAL_DEF) \
	  --output $(FLOW_DIR)/pictures/spares.png

# Picture of the routed design, for the run records
final_picture: route
	$(FLOW_SCRIPT_ENV) QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit flow/final_picture.tcl

include flow/views.mk
include flow/power.mk
include flow/trial.mk
include flow/eco3.mk
include tests/tests.mk

# Sign-off and the project's own checks

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/marabou_pcc.toml
SIGNOFF_90MHZ  := signoff/marabou_pcc_90mhz.toml
SIGNOFF_CORES  ?= 8
PLACED_DEF     := $(FLOW_RESULTS)/3_place.def

.PHONY: cells model_test bench function bench_90mhz early early_90mhz check_cells_synth check_cells_placed check_gates lanes \
	check_scan_placed fourstate ci

cells: $(DONT_USE)

# Reference model on its directed cases
model_test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench on release 3.3's RTL, then coverage and mutants, at 80 MHz;
# the lock, design and bench at 90 MHz
bench: $(ECO3_STAMP)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

function: $(ECO3_STAMP)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_function

bench_90mhz: $(ECO3_STAMP)
	$(SIGNOFF) run $(SIGNOFF_90MHZ) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench_90mhz

# Constraints and taps on the placed design, in both configurations
early: check_floorplan $(ECO3_STAMP)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

early_90mhz: check_floorplan $(ECO3_STAMP)
	$(SIGNOFF) run $(SIGNOFF_90MHZ) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early_90mhz

# Approved cells in the synthesized netlist and the placed design
check_cells_synth: $(SYNTH_NETLIST) $(DONT_USE)
	$(PYTHON) scripts/check_cells.py $(SYNTH_NETLIST)

check_cells_placed: check_floorplan
	$(PYTHON) scripts/check_cells.py $(PLACED_DEF)

# Clock gates on every lane and memory
check_gates: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_clock_gates.py $(SYNTH_NETLIST)

# The gate check seen to fail on a netlist with one bit of an output queue
# entry on the free-running clock
GATES_BAD_DIR ?= $(BUILD)/check_gates_bad

.PHONY: check_gates_bad
check_gates_bad: $(SYNTH_NETLIST) tests/cases/gate_entry_ungated.awk
	mkdir -p $(GATES_BAD_DIR)
	awk -f tests/cases/gate_entry_ungated.awk $(SYNTH_NETLIST) > $(GATES_BAD_DIR)/netlist.v
	status=0; $(PYTHON) scripts/check_clock_gates.py $(GATES_BAD_DIR)/netlist.v > $(GATES_BAD_DIR)/check.log || status=$$?; \
	test $$status -eq 1 || { cat $(GATES_BAD_DIR)/check.log; echo "gate check on the ungated bit: exit $$status, expected 1"; exit 1; }
	grep '^MISS ' $(GATES_BAD_DIR)/check.log
	test "$$(grep -c '^MISS ' $(GATES_BAD_DIR)/check.log)" -eq 1
	grep -q '^MISS output queue entry 3: 1 of 141 registers not gated, such as u_remap.queue_data\[3\]\[5\]' \
	  $(GATES_BAD_DIR)/check.log
	@echo "gate check fails on the ungated bit as expected"

# The lane counts that are not signed off
lanes:
	scripts/check_lanes.sh

# Own checks on the final layout
FINAL_DEF     := $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
SCAN_SHIFT_FINAL ?= $(BUILD)/scan_shift_final
FOURSTATE_FINAL  ?= $(BUILD)/fourstate_final

.PHONY: check_final signoff

SPARE_USED ?=

check_final: route macro_feeds
	$(SPARE_CHECK) --def $(FINAL_DEF) --routed $(if $(SPARE_USED),--used $(SPARE_USED))
	$(PYTHON) scripts/check_cells.py $(FINAL_NETLIST)
	$(PYTHON) scripts/check_cells.py $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config $(FLOW_CONFIG) \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEF) --pending signoff/pending
	$(PYTHON) scripts/check_scan.py $(FINAL_NETLIST) --liberty $(SLOW_LIB) --liberty $(SRAM_LIB)
	tools/scan_shift.sh $(FINAL_NETLIST) $(SCAN_SHIFT_FINAL)
	$(PYTHON) scripts/check_clock_gates.py $(FINAL_NETLIST)
	tools/fourstate.sh -n $(FINAL_NETLIST) -w $(FOURSTATE_FINAL)

# Global-route overflow, no worse than release 2.1's 1,219 tracks, and the
# check seen to fail on a table one track over
OVERFLOW_MOST := 1219
GLOBAL_ROUTE_LOG := $(FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/base/5_1_grt.log

.PHONY: overflow overflow_bad
overflow: route
	$(PYTHON) scripts/check_overflow.py $(GLOBAL_ROUTE_LOG) --most $(OVERFLOW_MOST) --pending signoff/pending

overflow_bad:
	status=0; $(PYTHON) scripts/check_overflow.py tests/cases/overflow_over.log --most $(OVERFLOW_MOST) \
	  > $(BUILD)/overflow_bad.log || status=$$?; \
	cat $(BUILD)/overflow_bad.log; \
	test $$status -eq 1 || { echo "overflow check on 1,220 tracks: exit $$status, expected 1"; exit 1; }
	grep -qx 'FAIL overflow: 1220 tracks, above $(OVERFLOW_MOST)' $(BUILD)/overflow_bad.log
	@echo "overflow check fails one track over as expected"

# Area of the final layout by class, and each repair buffer by the stage and
# the repair that added it, from every stage database, the flow's logs and the
# sign-off's instance power at both periods (run area-1). AREA_FLOW_DIR and
# AREA_SIGNOFF_DIR name other folders. The databases are read, never made, so
# no layout step starts from here.
AREA_DIR         ?= $(BUILD)/area
AREA_FLOW_DIR    ?= $(FLOW_DIR)
AREA_SIGNOFF_DIR ?= $(BUILD)/signoff
AREA_RESULTS      = $(AREA_FLOW_DIR)/results/$(PLATFORM)/$(TOP)/base
AREA_LOGS         = $(AREA_FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/base
AREA_STAGES      := 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route \
	5_3_fillcell 6_final
AREA_POWER       ?= 12.5=$(AREA_SIGNOFF_DIR)/$(TOP)/power/instances.tsv \
	11.111=$(AREA_SIGNOFF_DIR)/$(TOP)_90mhz/power/instances.tsv

AREA_REPORT_ARGS = $(foreach stage,$(AREA_STAGES),--stage $(AREA_DIR)/stages/$(stage).tsv) --logs $(AREA_LOGS) \
	--repairs tools/area_repairs.txt \
	--clock-cells $(AREA_RESULTS)/4_cts_clock_cells.txt --trim-cells $(AREA_RESULTS)/clock_trim/cells.txt \
	$(foreach table,$(AREA_POWER),--power $(table)) --memory-extra-mw $(STAGE_POWER_MEMORY_EXTRA_MW)

.PHONY: area_tables area_report area_report_bad

area_tables:
	rm -rf $(AREA_DIR)/stages
	mkdir -p $(AREA_DIR)/stages
	for stage in $(AREA_STAGES); do \
	  AREA_DB=$(AREA_RESULTS)/$$stage.odb AREA_TABLE=$(AREA_DIR)/stages/$$stage.tsv.part $(AREA_STAGE_TABLE) \
	    > $(AREA_DIR)/stages/$$stage.log 2>&1 || { tail -n 5 $(AREA_DIR)/stages/$$stage.log; exit 1; }; \
	  tail -n 1 $(AREA_DIR)/stages/$$stage.log; \
	  mv $(AREA_DIR)/stages/$$stage.tsv.part $(AREA_DIR)/stages/$$stage.tsv; \
	done

area_report: area_tables
	$(PYTHON) scripts/area_report.py $(AREA_REPORT_ARGS) > $(AREA_DIR)/area_report.txt.new \
	  || { tail -n 3 $(AREA_DIR)/area_report.txt.new; exit 1; }
	mv $(AREA_DIR)/area_report.txt.new $(AREA_DIR)/area_report.txt
	sed -n '/^Classes/,/^By unit/p' $(AREA_DIR)/area_report.txt | head -n -2
	@echo "area report: $(AREA_DIR)/area_report.txt"

# The area report seen to fail on a stage table with a line that it cannot
# read and on a missing stage table, and the table step on a missing database
AREA_BAD_DIR ?= $(BUILD)/area_report_bad

area_report_bad: area_tables tests/cases/area_stage_garbled.awk
	rm -rf $(AREA_BAD_DIR)
	mkdir -p $(AREA_BAD_DIR)
	awk -f tests/cases/area_stage_garbled.awk $(AREA_DIR)/stages/4_1_cts.tsv > $(AREA_BAD_DIR)/4_1_cts.tsv
	status=0; $(PYTHON) scripts/area_report.py \
	  $(subst $(AREA_DIR)/stages/4_1_cts.tsv,$(AREA_BAD_DIR)/4_1_cts.tsv,$(AREA_REPORT_ARGS)) \
	  > $(AREA_BAD_DIR)/garbled.log || status=$$?; \
	cat $(AREA_BAD_DIR)/garbled.log; \
	test $$status -eq 1 || { echo "area report on the garbled table: exit $$status, expected 1"; exit 1; }
	grep -q '^FAIL area report: $(AREA_BAD_DIR)/4_1_cts.tsv:[0-9]*: unparsed line: inst ' $(AREA_BAD_DIR)/garbled.log
	status=0; $(PYTHON) scripts/area_report.py \
	  $(subst $(AREA_DIR)/stages/5_1_grt.tsv,$(AREA_BAD_DIR)/5_1_grt.tsv,$(AREA_REPORT_ARGS)) \
	  > $(AREA_BAD_DIR)/missing.log || status=$$?; \
	cat $(AREA_BAD_DIR)/missing.log; \
	test $$status -eq 1 || { echo "area report without the global route table: exit $$status, expected 1"; exit 1; }
	grep -qx 'FAIL area report: no stage table $(AREA_BAD_DIR)/5_1_grt.tsv' $(AREA_BAD_DIR)/missing.log
	status=0; AREA_DB=$(AREA_BAD_DIR)/missing.odb AREA_TABLE=$(AREA_BAD_DIR)/missing.tsv $(AREA_STAGE_TABLE) \
	  > $(AREA_BAD_DIR)/database.log 2>&1 || status=$$?; \
	tail -n 1 $(AREA_BAD_DIR)/database.log; \
	test $$status -ne 0 || { echo "stage table of a missing database: exit 0"; exit 1; }
	grep -q 'no database $(AREA_BAD_DIR)/missing.odb' $(AREA_BAD_DIR)/database.log
	test ! -e $(AREA_BAD_DIR)/missing.tsv
	@echo "area report fails on the garbled table, the missing table and the missing database as expected"

# Abstract against an earlier release's, rebuilt from its commit: outline,
# pins, pin directions and pin shapes. REFERENCE_LEF names that LEF, such as
# release 2.0's for release 2.1.
.PHONY: lef_compare lef_compare_bad
lef_compare: $(VIEWS_DIR)/$(TOP).lef scripts/compare_lef.py
	test -n "$(REFERENCE_LEF)" || { echo "REFERENCE_LEF must name the earlier release's LEF"; exit 1; }
	$(PYTHON) scripts/compare_lef.py $(REFERENCE_LEF) $(VIEWS_DIR)/$(TOP).lef

# The comparison seen to fail, on the abstract with the clk pin on met3
LEF_BAD_DIR ?= $(BUILD)/lef_compare_bad
lef_compare_bad: $(VIEWS_DIR)/$(TOP).lef scripts/compare_lef.py tests/cases/lef_clk_layer.sed
	rm -rf $(LEF_BAD_DIR)
	mkdir -p $(LEF_BAD_DIR)
	sed -f tests/cases/lef_clk_layer.sed $(VIEWS_DIR)/$(TOP).lef > $(LEF_BAD_DIR)/bad.lef
	status=0; $(PYTHON) scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(LEF_BAD_DIR)/bad.lef \
	  > $(LEF_BAD_DIR)/compare.log || status=$$?; \
	cat $(LEF_BAD_DIR)/compare.log; \
	test $$status -eq 1 || { echo "comparison on the moved pin: exit $$status, expected 1"; exit 1; }
	test "$$(grep -c '^DIFF ' $(LEF_BAD_DIR)/compare.log)" -eq 1
	grep -q '^DIFF pin clk: shapes differ' $(LEF_BAD_DIR)/compare.log
	@echo "abstract comparison fails on the moved pin as expected"

# Everything from the sources to GDS: release 3.2's base with the checks
# that read it (routing overflow, the trial, the spare and floorplan cases),
# then release 3.3's change on it with the checks of its final layout and
# the hand-off views, the project's own runs, and the sign-off command at the
# specification's 80 MHz and at the grade's 90 MHz on the one layout. The
# reach and area reports come last, since they read the sign-off's
# parasitics and power. Run with -k to see every miss.
RELEASE_CHECKS := marker_runs marker_release stall_runs stall_release lockstep lockstep_bad lockstep22 lockstep22_bad \
	lockstep30 lockstep30_bad lockstep33 lockstep33_bad gate_checks gate_checks_bad \
	model_marker_test model_marker_bad model_stall_test model_stall_bad
BASE_CHECKS := route overflow overflow_bad trial_route trial_report trial_report_bad check_floorplan_bad \
	check_spares_bad spare_reach_bad spare_reach_floor_bad clock_trim_bad lanes
ECO3_CHECKS := eco3_digest_bad eco3_layout eco3_synth eco3_checks eco3_masks eco3_masks_bad eco3_paths eco3_picture \
	eco3_picture_bad fourstate

signoff: $(BASE_CHECKS) $(ECO3_CHECKS) $(RELEASE_CHECKS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(SIGNOFF) run $(SIGNOFF_90MHZ) -j $(SIGNOFF_CORES)
	$(ECO3_CHECK_MAKE) spare_reach
	$(MAKE) --no-print-directory area_report area_report_bad

# What CI runs on every landing
# Scan chains in the placed netlist: count, balance, ends, and a shift
check_scan_placed: $(PLACED_NETLIST)
	$(PYTHON) scripts/check_scan.py $(PLACED_NETLIST) --liberty $(SLOW_LIB) --liberty $(SRAM_LIB)
	tools/scan_shift.sh $(PLACED_NETLIST) $(BUILD)/scan_shift_placed

# No control output unknown after reset, on release 3.3's RTL
fourstate: $(ECO3_STAMP)
	tools/fourstate.sh -w $(BUILD)/fourstate $(ECO3_RTL)

CI_STEPS := cells model_test function lanes check_cells_synth check_gates check_gates_bad equivalence placed_timing \
	place_checks check_floorplan check_floorplan_bad check_spares check_spares_bad check_cells_placed placed_equivalence check_scan_placed fourstate early \
	bench_90mhz early_90mhz lockstep lockstep22 lockstep30 lockstep33 rtl_equivalence30 clock_trim_bad gate_checks model_marker_test \
	model_stall_test

# CI groups
# The groups run beside each other, each with its steps in the order given
# and pinned to its own share of CI_CPUS, the cores that make may run on
# unless named. The numbers before the colons split 15 cores, and other
# counts are shared out in proportion. The first group alone builds the cell
# list, the memory views, the netlist and the placement that other steps
# read, and the lane counts' synthesis waits for that netlist, so no target
# is built by two makes at once.
CI_CPUS ?= $(shell sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status)
CI_DIR  := $(BUILD)/ci
CI_GROUPS := \
	'3: cells check_cells_synth check_gates check_gates_bad equivalence placed_timing place_checks check_floorplan \
	  check_floorplan_bad check_spares check_spares_bad check_cells_placed placed_equivalence check_scan_placed \
	  early early_90mhz' \
	'6: function' \
	'1: model_marker_test' \
	'1: model_test model_stall_test' \
	'2: gate_checks lockstep lockstep22 lockstep30 lockstep33 rtl_equivalence30 clock_trim_bad fourstate' \
	'2: lanes bench_90mhz'
CI_AFTER := check_cells_synth:lanes check_cells_synth:rtl_equivalence30

ci:
	scripts/ci_steps.sh -w $(CI_DIR) -c $(CI_CPUS) -s "$(CI_STEPS)" -a "$(CI_AFTER)" $(CI_GROUPS)
