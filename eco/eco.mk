# Release 2.2: STATUS.STALLED in metal and vias on release 2.1
#
# Release 2.1's sources stay as they are, so that make rebuilds its routed
# database. The change to the RTL, the testbench and the model is a set of
# patches in eco/, applied here to copies under build/eco2/src.

ifndef ECO_SUBMAKE

ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_STAMP   := $(ECO2_SRC)/patched
ECO2_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_BENCH   := $(ECO2_SRC)/tb/marabou_pcc_tb.sv
ECO2_MODEL   := $(ECO2_SRC)/model/pcc_model.py
ECO2_CONFIG  := signoff/marabou_pcc_eco2.toml
ECO2_90MHZ   := signoff/marabou_pcc_eco2_90mhz.toml

$(STAMPS)/eco2_src.stamp: $(sort $(RTL_FILES) tb/marabou_pcc_tb.sv model/pcc_model.py $(ECO2_PATCHES)) FORCE
	$(content_stamp)

# Each patch applies to a copy of the released tree, and one that does not
# apply cleanly stops the build.
$(ECO2_STAMP): $(STAMPS)/eco2_src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for p in $(ECO2_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_SRC) -i $(CURDIR)/$$p \
	    || { echo "$$p does not apply to the released sources"; exit 1; }; \
	done
	touch $@

$(ECO2_RTL) $(ECO2_BENCH) $(ECO2_MODEL): $(ECO2_STAMP)

.PHONY: eco2_src eco2_synth eco2_bench eco2_bench_90mhz eco2_function

eco2_src: $(ECO2_STAMP)

# The sign-off configurations on the sources: the lock, the design and the
# testbench on the patched RTL
eco2_bench: $(ECO2_STAMP)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(ECO2_DIR)/signoff_bench

eco2_bench_90mhz: $(ECO2_STAMP)
	$(SIGNOFF) run $(ECO2_90MHZ) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(ECO2_DIR)/signoff_bench_90mhz

eco2_function: $(ECO2_STAMP)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(ECO2_DIR)/signoff_function

# Synthesis of the patched RTL, with release 2.1's script and settings, for
# the equivalence check of the final netlist
ECO2_SYNTH_NETLIST := $(ECO2_DIR)/synth/$(TOP).v

$(ECO2_SYNTH_NETLIST): $(ECO2_STAMP) $(DONT_USE) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 SYNTH_DIR=$(ECO2_DIR)/synth STAMPS=$(ECO2_DIR)/stamps \
	  RTL_FILES="$(ECO2_RTL)" $(ECO2_DIR)/synth/$(TOP).v

eco2_synth: $(ECO2_SYNTH_NETLIST)

# Layout
# The change runs on a copy of release 2.1's final database in a results
# folder of its own (flow variant eco2). The start is first held to the
# committed digest of release 2.1's base. Spares are joined in the database,
# the new and changed nets are routed in a design from DEF that holds every
# other net, and the held nets then take their start wiring back. The flow's
# final report and GDS follow there.
ECO2_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/eco2
ECO2_REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/eco2
ECO2_SCRIPTS := flow/eco2.tcl flow/eco2_route.tcl flow/eco2_finish.tcl scripts/eco_route_def.py tools/route_access.py
ECO2_REPEATER_SPAN ?= 200
ECO2_BOX_GUIDE     ?= 300
ECO2_BOX_MARGIN    ?= 10

$(STAMPS)/eco2_layout.stamp: $(sort $(ECO2_SCRIPTS) eco/eco.mk eco/base_digest.txt scripts/base_digest.py \
		$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def) FORCE
	$(content_stamp)

$(ECO2_RESULTS)/6_final.odb: $(STAMPS)/eco2_layout.stamp
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	$(PYTHON) scripts/base_digest.py check --def $(FLOW_RESULTS)/6_final.def --digest eco/base_digest.txt
	cp $(FLOW_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_start.sdc
	ECO2_REPEATER_SPAN=$(ECO2_REPEATER_SPAN) \
	  $(FLOW_MAKE) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 run
	: > $(ECO2_RESULTS)/6_0_eco2_shut.txt
	faults=; for round in 1 2 3 4 5 6; do \
	  $(PYTHON) scripts/eco_route_def.py hold --def $(ECO2_RESULTS)/6_0_eco2_connected.def --tech-lef $(TECH_LEF) \
	    --nets $(ECO2_RESULTS)/6_0_eco2_nets.txt --cells $(ECO2_RESULTS)/6_0_eco2_shut.txt $$faults \
	    --released $(ECO2_RESULTS)/6_0_eco2_released.txt --output $(ECO2_RESULTS)/6_0_eco2_held.def; \
	  log=$(FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/eco2/6_0_eco2_route_$$round.log; \
	  status=0; ECO2_BOX_GUIDE=$(ECO2_BOX_GUIDE) ECO2_BOX_MARGIN=$(ECO2_BOX_MARGIN) \
	    $(FLOW_MAKE) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/eco2_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2_route_$$round run || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    $(PYTHON) tools/route_access.py --log $$log --pins $(ECO2_RESULTS)/6_0_eco2_pins.txt \
	      --output $(ECO2_RESULTS)/6_0_eco2_shut.txt || exit 1; \
	    left=access; echo "ECO2 route, try $$round: joined pins without access"; continue; \
	  fi; \
	  report=$(ECO2_REPORTS)/6_eco2_left.rpt; \
	  left=$$(grep -c '^violation type' $$report || true); \
	  echo "ECO2 route, try $$round: $$left violations, antenna check $$(cat $(ECO2_REPORTS)/6_eco2_antennas.txt)"; \
	  [ "$$left" = 0 ] && break; \
	  cp $$report $(ECO2_RESULTS)/6_0_eco2_faults_$$round.rpt; \
	  faults="$$faults --faults $(ECO2_RESULTS)/6_0_eco2_faults_$$round.rpt"; \
	done; [ "$$left" = 0 ]
	grep -qx pass $(ECO2_REPORTS)/6_eco2_antennas.txt \
	  || { echo "ECO2: antenna violations on the new routes"; exit 1; }
	$(PYTHON) scripts/eco_route_def.py splice --start $(ECO2_RESULTS)/6_0_eco2_connected.def \
	  --routed $(ECO2_RESULTS)/6_0_eco2_routed.def --output $(ECO2_RESULTS)/6_0_eco2_spliced.def
	$(FLOW_MAKE) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/eco2_finish.tcl RUN_LOG_NAME_STEM=6_0_eco2_finish run
	cp $(ECO2_RESULTS)/6_0_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco2 do-6_report do-gds
	cp $(FLOW_RESULTS)/spares_stage.txt $(ECO2_RESULTS)/spares_stage.txt

.PHONY: eco2_layout eco2_used_list eco2_spares_bad eco2_checks eco2_paths eco2_picture
eco2_layout: $(ECO2_RESULTS)/6_final.odb

# Used spares
# The committed list of the pins that the change uses is written from the
# stage's connection report; the spare check holds the final layout to it
# and every other spare to release 2.1's state.
eco2_used_list: $(ECO2_RESULTS)/6_final.odb
	{ echo "# Spare pins that release 2.2 uses, with their nets. Written by make eco2_used_list from the"; \
	  echo "# ECO stage's connection report; the spare check holds the final layout to it."; \
	  echo "instance,pin,net"; \
	  sed -n 's/^  \(spare_[^/]*\)\/\([^:]*\): .* -> \(.*\)$$/\1,\2,\3/p' $(ECO2_REPORTS)/6_eco2_connect.rpt | sort; \
	} > eco/spares_used.csv

# The spare check seen to fail on release 2.2's layout with the read join's
# mux left out of the list: an unlisted spare in use.
eco2_spares_bad: $(ECO2_RESULTS)/6_final.odb scripts/check_spares.py
	mkdir -p $(ECO2_DIR)/spares_bad
	grep -v '^spare_2_2_mux2_2_0,' eco/spares_used.csv > $(ECO2_DIR)/spares_bad/used.csv
	test "$$(diff eco/spares_used.csv $(ECO2_DIR)/spares_bad/used.csv | grep -c '^<')" -eq 4
	status=0; $(SPARE_CHECK) --def $(ECO2_RESULTS)/6_final.def --routed --used $(ECO2_DIR)/spares_bad/used.csv \
	  > $(ECO2_DIR)/spares_bad/check.log || status=$$?; \
	cat $(ECO2_DIR)/spares_bad/check.log; \
	test $$status -eq 1 || { echo "spare check with an unlisted spare: exit $$status, expected 1"; exit 1; }
	test "$$(grep -c '^FAIL ties: spare_2_2_mux2_2_0 ' $(ECO2_DIR)/spares_bad/check.log)" -eq 4
	test "$$(grep -c '^FAIL ' $(ECO2_DIR)/spares_bad/check.log)" -eq 4
	@echo "spare check fails on the unlisted spare as expected"

# Own checks on the ECO's layout
# The release's rules run again on the ECO's results folder, with folders of
# their own for what they write, emptied first. The ECO's final files are
# taken as they are, so that nothing of the release's flow runs there.
ECO2_FINAL_FILES := $(addprefix $(ECO2_RESULTS)/6_final.,odb def v gds spef sdc)
ECO2_CHECK_VARS  := ECO_SUBMAKE=1 FLOW_RESULTS=$(ECO2_RESULTS) FLOW_REPORTS=$(ECO2_REPORTS) \
	VIEWS_DIR=$(ECO2_DIR)/views CLOCK_DIR=$(ECO2_DIR)/clocks FEEDS_REPORT=$(ECO2_DIR)/power/macro_feeds.rpt \
	SCAN_SHIFT_FINAL=$(ECO2_DIR)/scan_shift_final FOURSTATE_FINAL=$(ECO2_DIR)/fourstate_final \
	SPARE_USED=eco/spares_used.csv
ECO2_CHANGED_RTL := $(addprefix $(ECO2_SRC)/rtl/,marabou_pcc.sv pcc_regs.sv pcc_remap.sv)

eco2_checks: $(ECO2_RESULTS)/6_final.odb $(ECO2_STAMP)
	rm -rf $(ECO2_DIR)/views $(ECO2_DIR)/clocks $(ECO2_DIR)/power $(ECO2_DIR)/scan_shift_final \
	  $(ECO2_DIR)/fourstate_final $(ECO2_DIR)/fourstate
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO2_FINAL_FILES)) $(ECO2_CHECK_VARS) \
	  gds_pins views abstract_check clock_report port_report path_groups clock_slew check_final
	tools/fourstate.sh -w $(ECO2_DIR)/fourstate $(ECO2_CHANGED_RTL)

# Setup and hold of the new paths, against the spare registers' own leaves,
# and the out_ready group's worst path, on release 2.1's layout and on the
# ECO's: setup at the slow corner at 90 and 80 MHz, hold at the fast corner
# in both modes
ECO2_PATH_DIR := $(ECO2_DIR)/paths
ECO2_PATH_RUNS := func_slow_11.111 func_slow_12.5 func_fast_12.5 shift_fast_12.5

eco2_paths: $(ECO2_RESULTS)/6_final.odb scripts/eco2_paths.tcl scripts/load_corner.tcl
	mkdir -p $(ECO2_PATH_DIR)
	awk '{print $$1}' $(ECO2_RESULTS)/6_0_eco2_spares.txt > $(ECO2_PATH_DIR)/spares.txt
	for layout in base eco2; do \
	  for run in $(ECO2_PATH_RUNS); do \
	    set -- $$(echo $$run | tr _ ' '); \
	    spares=$(CURDIR)/$(ECO2_PATH_DIR)/spares.txt; [ $$layout = base ] && spares=/dev/null; \
	    MODE=$$1 CORNER=$$2 CORE_PERIOD_NS=$$3 ECO2_SPARES=$$spares \
	      ECO2_PATH_REPORT=$(CURDIR)/$(ECO2_PATH_DIR)/$${layout}_$$run.rpt SPEF=$(CURDIR)/$(ECO2_PATH_DIR)/$$layout.spef \
	      $(LAYOUT_ENV) LAYOUT_DB=$(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/$$layout/6_final.odb \
	      $(LAYOUT_SCRIPT) scripts/eco2_paths.tcl > $(ECO2_PATH_DIR)/$${layout}_$$run.log; \
	  done; \
	done
	rm -f $(ECO2_PATH_DIR)/*.spef

endif
