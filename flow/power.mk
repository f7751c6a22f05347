# Power of a saved layout stage on the testbench's workload run
# make stage_power STAGE=3_place PERIOD_NS=12.5 [SPEF=FILE]

.PHONY: stage_power stage_power_bad

STAGE     ?= 3_place
PERIOD_NS ?= 11.111
SPEF      ?=

STAGE_POWER_BUILD ?= $(BUILD)/stage_power
STAGE_POWER_DIR   := $(STAGE_POWER_BUILD)/$(STAGE)_$(PERIOD_NS)
STAGE_POWER_NAME  := power$(if $(SPEF),_$(basename $(notdir $(SPEF))))
STAGE_POWER_DB    := $(FLOW_RESULTS)/$(STAGE).odb
TYPICAL_LIB       := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The bench run that the sign-off measures power on, and the figures a
# correct run prints
STAGE_POWER_BENCH    ?= tb/marabou_pcc_tb.sv
STAGE_POWER_PLUSARGS ?= +test=workload +seed=1 +period_ns=$(PERIOD_NS)
STAGE_POWER_EXPECT   := 'BENCH PASS' 'FIGURE frame_cycles 67082'
STAGE_POWER_SCOPE    := marabou_pcc_tb/dut

# The sign-off adds this to each memory's power from its timing view, and so
# does the breakdown, so that the totals compare
STAGE_POWER_MEMORY_EXTRA_MW ?= 5

# Share of cell pins that may lack activity from the run, in percent
UNANNOTATED_LIMIT_PERCENT ?= 2

# A run counts only if it ended normally and printed every expected line.
# $(1) is the run's log.
stage_bench_check = for line in $(STAGE_POWER_EXPECT); do \
	  grep -qxF "$$line" $(1) || { echo "stage power: '$$line' missing from $(1)"; exit 1; }; done

# The layout files are named, not made prerequisites, so that no layout step
# can start from here. Their hashes stand in for their dates.
STAGE_POWER_LAYOUT_FILES = $(STAGE_POWER_DB) $(if $(filter 5_1_grt,$(STAGE)),$(FLOW_RESULTS)/route.guide) $(SPEF)

$(STAGE_POWER_DIR)/layout.stamp: FORCE
	for file in $(STAGE_POWER_LAYOUT_FILES); do \
	  test -f $$file || { echo "stage power: no $$file"; exit 1; }; \
	done
	mkdir -p $(@D)
	sha256sum $(STAGE_POWER_LAYOUT_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): layout changed"; fi

$(STAGE_POWER_DIR)/bench.stamp: $(STAGE_POWER_BENCH) tools/stage_activity.sh FORCE
	$(content_stamp)

$(STAGE_POWER_DIR)/netlist.v: $(STAGE_POWER_DIR)/layout.stamp flow/export_verilog.tcl
	$(STAGE_NETLIST)

$(STAGE_POWER_DIR)/sim/obj/bench: $(STAGE_POWER_DIR)/netlist.v $(STAGE_POWER_DIR)/bench.stamp
	$(STAGE_ACTIVITY) build -w $(STAGE_POWER_DIR)/sim -n $(STAGE_POWER_DIR)/netlist.v -b $(STAGE_POWER_BENCH)

$(STAGE_POWER_DIR)/activity.saif: $(STAGE_POWER_DIR)/sim/obj/bench
	$(STAGE_ACTIVITY) run -w $(STAGE_POWER_DIR)/sim -l $(STAGE_POWER_DIR)/run.log -s $@.part \
	  $(STAGE_POWER_PLUSARGS)
	$(call stage_bench_check,$(STAGE_POWER_DIR)/run.log)
	mv $@.part $@

$(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).tsv: $(STAGE_POWER_DIR)/activity.saif $(STAGE_POWER_DIR)/layout.stamp \
		flow/stage_power.tcl $(FUNC_SDC)
	$(STAGE_POWER_REPORT)

$(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).rst: $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).tsv $(STAGE_POWER_DIR)/netlist.v \
		scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py --netlist $(STAGE_POWER_DIR)/netlist.v \
	  --memory-extra-mw $(STAGE_POWER_MEMORY_EXTRA_MW) --title "Power of $(STAGE) at $(PERIOD_NS) ns" $< > $@

stage_power: $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).rst
	@head -n 4 $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).txt
	@sed -n '/^Group/,/^Total/p' $(STAGE_POWER_DIR)/$(STAGE_POWER_NAME).txt
	@sed -n '/^By class/,/^By unit/p' $<

# Bench runs that must be refused: a test name that the bench does not know,
# which stops the run, and a short test that passes but is not the workload.
# Each case is the file of plusargs and the message that refuses it.
STAGE_POWER_BAD_DIR   := $(STAGE_POWER_BUILD)/bad
STAGE_POWER_BAD_CASES := stage_power_unknown_test:'run failed' \
	stage_power_short_run:"'FIGURE frame_cycles 67082' missing"

stage_power_bad: $(STAGE_POWER_DIR)/sim/obj/bench tests/cases/stage_power_unknown_test.txt \
		tests/cases/stage_power_short_run.txt
	rm -rf $(STAGE_POWER_BAD_DIR)
	mkdir -p $(STAGE_POWER_BAD_DIR)
	for entry in $(STAGE_POWER_BAD_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; log=$(STAGE_POWER_BAD_DIR)/$$case.log; \
	  status=0; \
	  ( $(STAGE_ACTIVITY) run -w $(STAGE_POWER_DIR)/sim -l $(STAGE_POWER_BAD_DIR)/$$case.run.log \
	      -s $(STAGE_POWER_BAD_DIR)/$$case.saif $$(cat tests/cases/$$case.txt) \
	    && $(call stage_bench_check,$(STAGE_POWER_BAD_DIR)/$$case.run.log) ) > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  test $$status -ne 0 || { echo "stage power: the run of $$case was taken"; exit 1; }; \
	  grep -qF "$$expected" $$log || { echo "stage power: $$case was not refused for '$$expected'"; exit 1; }; \
	  echo "$$case: refused as expected"; \
	done
