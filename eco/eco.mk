# ECO 1: coefficient frame marker
#
# Release 1.0's sources stay as they are, so that make rebuilds its routed
# database. The ECO's RTL, testbench and model are patches in eco/, applied
# here to copies under build/eco/src. The copy is synthesized for the
# equivalence check, and the layout of release 1.0 is edited by script.

# Synthesis of the copy runs make again with its own folders and sources,
# and that run leaves the rules below out.
ifndef ECO_SUBMAKE

ECO_DIR   := $(BUILD)/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_STAMP := $(ECO_SRC)/patched
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(STAMPS)/eco_src.stamp: $(sort $(RTL_FILES) tb/marabou_pcc_tb.sv model/pcc_model.py $(ECO_PATCHES)) FORCE
	$(content_stamp)

# Each patch applies to a copy of the released tree, and one that does not
# apply cleanly stops the build.
$(ECO_STAMP): $(STAMPS)/eco_src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) -i $(CURDIR)/$$p \
	    || { echo "$$p does not apply to the released sources"; exit 1; }; \
	done
	touch $@

.PHONY: eco_src eco_synth eco_bench
eco_src: $(ECO_STAMP)

$(ECO_RTL): $(ECO_STAMP)

# The ECO's sign-off configuration on its sources: the lock, the design and
# the released testbench on the ECO's RTL
eco_bench: $(ECO_STAMP)
	$(SIGNOFF) run signoff/marabou_pcc_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff_eco_bench

# Synthesis of the ECO's RTL, with release 1.0's script and settings
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(DONT_USE) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_DIR)/synth STAMPS=$(ECO_DIR)/stamps \
	  RTL_FILES="$(ECO_RTL)" $(ECO_DIR)/synth/$(TOP).v

eco_synth: $(ECO_SYNTH_NETLIST)

# Netlist change, proved register by register against the new synthesis
ECO_PATCH_TCL := $(ECO_DIR)/patch.tcl

$(STAMPS)/eco_patch.stamp: $(sort eco/netlist.toml scripts/eco_patch.py $(ECO_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v) FORCE
	$(content_stamp)

$(ECO_PATCH_TCL): $(STAMPS)/eco_patch.stamp
	$(PYTHON) scripts/eco_patch.py --routed $(FLOW_RESULTS)/6_final.v --synth $(ECO_SYNTH_NETLIST) \
	  --patch eco/netlist.toml --liberty $(SLOW_LIB) --liberty $(SRAM_LIB) \
	  --hold scan_en=0 --hold test_mode=0 --tcl $@.new
	mv $@.new $@

# The proof is seen to fail on a change with one wrong gate (bit 13 of the
# read data built with an OR-AND in place of an AND-OR).
ECO_PATCH_BAD := $(ECO_DIR)/patch_bad

eco_patch_bad: $(ECO_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v scripts/eco_patch.py
	rm -rf $(ECO_PATCH_BAD)
	mkdir -p $(ECO_PATCH_BAD)/eco
	cp eco/netlist.toml $(ECO_PATCH_BAD)/eco/
	patch --batch --no-backup-if-mismatch -p1 -d $(ECO_PATCH_BAD) -i $(CURDIR)/tests/cases/eco_netlist_wrong_gate.patch
	status=0; \
	$(PYTHON) scripts/eco_patch.py --routed $(FLOW_RESULTS)/6_final.v --synth $(ECO_SYNTH_NETLIST) \
	  --patch $(ECO_PATCH_BAD)/eco/netlist.toml --liberty $(SLOW_LIB) --liberty $(SRAM_LIB) \
	  --hold scan_en=0 --hold test_mode=0 --tcl $(ECO_PATCH_BAD)/patch.tcl > $(ECO_PATCH_BAD)/run.log 2>&1 || status=$$?; \
	cat $(ECO_PATCH_BAD)/run.log; \
	test $$status -eq 1 || { echo "the proof ended with status $$status, not 1"; exit 1; }; \
	grep -q 'register u_regs.read_data\[13\]$$_DFFE_PP_: next state differs' $(ECO_PATCH_BAD)/run.log \
	  || { echo "the wrong gate was not found"; exit 1; }
	@echo "wrong netlist change rejected as expected"

# Layout
# The change runs on a copy of release 1.0's final database in a results
# folder of its own (flow variant eco1): cells are placed and pins joined in
# the database, the nets whose pins changed are routed in a design from DEF
# that holds every other net, and the held nets then take their start
# wiring back. The flow's final report and GDS follow there.
ECO_RESULTS1 := $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/eco1
ECO_REPORTS1 := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/eco1
ECO_SCRIPTS  := flow/eco1.tcl flow/eco1_route.tcl flow/eco1_finish.tcl scripts/eco_route_def.py

$(STAMPS)/eco_layout.stamp: $(sort $(ECO_PATCH_TCL) $(ECO_SCRIPTS) $(FLOW_RESULTS)/6_final.odb) FORCE
	$(content_stamp)

$(ECO_RESULTS1)/6_final.odb: $(STAMPS)/eco_layout.stamp
	rm -rf $(ECO_RESULTS1)
	mkdir -p $(ECO_RESULTS1)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS1)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS1)/6_0_start.sdc
	$(PYTHON) scripts/eco_route_def.py clock-boxes --def $(FLOW_RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
	  --output $(ECO_RESULTS1)/6_0_eco1_clock_boxes.txt
	ECO1_PATCH=$(abspath $(ECO_PATCH_TCL)) \
	  $(FLOW_MAKE) FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 run
	faults=; for round in 1 2 3 4; do \
	  $(PYTHON) scripts/eco_route_def.py hold --def $(ECO_RESULTS1)/6_0_eco1_placed.def --tech-lef $(TECH_LEF) \
	    --nets $(ECO_RESULTS1)/6_0_eco1_nets.txt --cells $(ECO_RESULTS1)/6_0_eco1_boxes.txt $$faults \
	    --released $(ECO_RESULTS1)/6_0_eco1_released.txt --output $(ECO_RESULTS1)/6_0_eco1_held.def; \
	  $(FLOW_MAKE) FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco1_route_$$round run; \
	  report=$(ECO_REPORTS1)/6_eco1_left.rpt; \
	  left=$$(grep -c '^violation type' $$report || true); \
	  echo "ECO1 route, try $$round: $$left violations"; \
	  [ "$$left" = 0 ] && break; \
	  cp $$report $(ECO_RESULTS1)/6_0_eco1_faults_$$round.rpt; \
	  faults="$$faults --faults $(ECO_RESULTS1)/6_0_eco1_faults_$$round.rpt"; \
	done; [ "$$left" = 0 ]
	$(PYTHON) scripts/eco_route_def.py splice --start $(ECO_RESULTS1)/6_0_eco1_placed.def \
	  --routed $(ECO_RESULTS1)/6_0_eco1_routed.def --output $(ECO_RESULTS1)/6_0_eco1_spliced.def
	$(FLOW_MAKE) FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco1_finish.tcl RUN_LOG_NAME_STEM=6_0_eco1_finish run
	cp $(ECO_RESULTS1)/6_0_start.sdc $(ECO_RESULTS1)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds

# Own checks on the ECO's layout
# The release's rules run again on the ECO's results folder, with folders of
# their own for what they write, emptied first. The ECO's final files are
# taken as they are, so that nothing of the release's flow runs there.
ECO_FINAL_FILES := $(addprefix $(ECO_RESULTS1)/6_final.,odb def v gds spef sdc)
ECO_CHECK_VARS  := ECO_SUBMAKE=1 FLOW_RESULTS=$(ECO_RESULTS1) FLOW_REPORTS=$(ECO_REPORTS1) \
	VIEWS_DIR=$(ECO_DIR)/views CLOCK_DIR=$(ECO_DIR)/clocks FEEDS_REPORT=$(ECO_DIR)/power/macro_feeds.rpt \
	SCAN_SHIFT_FINAL=$(ECO_DIR)/scan_shift_final FOURSTATE_FINAL=$(ECO_DIR)/fourstate_final
ECO_CHANGED_RTL := $(addprefix $(ECO_SRC)/rtl/,marabou_pcc.sv pcc_input.sv pcc_regs.sv)

eco_checks: $(ECO_RESULTS1)/6_final.odb
	rm -rf $(ECO_DIR)/views $(ECO_DIR)/clocks $(ECO_DIR)/power $(ECO_DIR)/scan_shift_final $(ECO_DIR)/fourstate_final
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_FINAL_FILES)) $(ECO_CHECK_VARS) \
	  gds_pins views abstract_check clock_report port_report clock_slew check_final
	tools/fourstate.sh -w $(ECO_DIR)/fourstate $(ECO_CHANGED_RTL)

# Picture of the cells that the ECO added and their wires, for the run record
eco_picture: $(ECO_RESULTS1)/6_final.odb flow/eco1_picture.tcl
	mkdir -p $(ECO_DIR)/pictures
	sed -n 's/^cell: \([^ ]*\) .*/\1/p' $(ECO_REPORTS1)/6_eco1_fill.rpt > $(ECO_DIR)/pictures/cells.txt
	test -s $(ECO_DIR)/pictures/cells.txt
	$(FLOW_SCRIPT_ENV) ECO_DEF=$(ECO_RESULTS1)/6_final.def ECO_CELLS=$(ECO_DIR)/pictures/cells.txt \
	  ECO_PICTURE=$(ECO_DIR)/pictures/eco1_cells.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit flow/eco1_picture.tcl

.PHONY: eco_patch eco_patch_bad eco_layout eco_checks eco_picture
eco_patch: $(ECO_PATCH_TCL)

eco_layout: $(ECO_RESULTS1)/6_final.odb

endif
