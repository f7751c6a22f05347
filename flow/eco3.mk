# Release 3.3: the register crossing mended in metal on release 3.2
#
# Release 3.2's sources stay as they are, so that make rebuilds its routed
# database. The RTL change is eco/rtl.patch, applied here to a copy under
# build/eco3/src, and the layout change is a stage on a copy of release 3.2's
# final database in a results folder of its own (flow variant eco3).

ifndef ECO_SUBMAKE

ECO3_DIR    := $(BUILD)/eco3
ECO3_SRC    := $(ECO3_DIR)/src
ECO3_STAMP  := $(ECO3_SRC)/patched
ECO3_RTL    := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))

$(STAMPS)/eco3_src.stamp: $(sort $(RTL_FILES) eco/rtl.patch) FORCE
	$(content_stamp)

# A patch that does not apply cleanly stops the build.
$(ECO3_STAMP): $(STAMPS)/eco3_src.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl $(ECO3_SRC)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_SRC) -i $(CURDIR)/eco/rtl.patch \
	  || { echo "eco/rtl.patch does not apply to release 3.2's RTL"; exit 1; }
	touch $@

$(ECO3_RTL): $(ECO3_STAMP)

# The sign-off's design descriptions of the patched RTL, written from the
# base's with every RTL path moved into the copy
eco3_designs:
	for config in design design_90mhz; do \
	  $(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	    design['files'] = ['$(ECO3_SRC)/' + path for path in design['files']]; \
	    print(json.dumps(design, indent=2))" $$config.json > eco/$$config.json; \
	done

.PHONY: eco3_src eco3_designs eco3_digest eco3_digest_bad eco3_masks eco3_masks_bad eco3_paths eco3_picture eco3_picture_bad eco3_synth eco3_layout eco3_used_list eco3_checks

eco3_src: $(ECO3_STAMP)

# Synthesis of the patched RTL with release 3.2's script and settings, for
# the sign-off's equivalence of the final netlist
ECO3_SYNTH_NETLIST := $(ECO3_DIR)/synth/$(TOP).v

$(ECO3_SYNTH_NETLIST): $(ECO3_STAMP) $(DONT_USE) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 SYNTH_DIR=$(ECO3_DIR)/synth STAMPS=$(ECO3_DIR)/stamps \
	  RTL_FILES="$(ECO3_RTL)" $(ECO3_DIR)/synth/$(TOP).v

eco3_synth: $(ECO3_SYNTH_NETLIST)

# Layout
# The start is first held to the committed digest of release 3.2's base.
# The change is joined in the database, the new and changed nets are routed
# in a design from DEF that holds every other net, and the held nets then
# take their start wiring back. The flow's final report and GDS follow, with
# the pins copied to drawing metal, and the base's records of the clock
# tree, the trim and the spares are copied beside them for the checks of the
# final layout.
ECO3_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/eco3
ECO3_REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/eco3
ECO3_LOGS    := $(FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/eco3
ECO3_SCRIPTS := flow/eco3.mk flow/eco3.tcl flow/eco_lib.tcl flow/held_route.tcl flow/held_finish.tcl \
	scripts/eco_route_def.py scripts/base_digest.py tools/route_access.py eco/base_digest.txt
ECO3_BOX_GUIDE    ?= 300
ECO3_BOX_MARGIN   ?= 10
ECO3_ROUTE_TRIES  ?= 4
ECO3_FAULT_MARGIN ?= 500

# The base's results are read and never made here, so the stamp hashes them.
$(STAMPS)/eco3_layout.stamp: $(sort $(ECO3_SCRIPTS)) FORCE
	for file in 6_final.odb 6_final.def 6_final.sdc; do \
	  test -f $(FLOW_RESULTS)/$$file || { echo "ECO3: no $$file in $(FLOW_RESULTS)"; exit 1; }; \
	done
	mkdir -p $(@D)
	{ sha256sum $(filter-out FORCE,$^) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def; \
	  echo "guide $(ECO3_BOX_GUIDE) $(ECO3_BOX_MARGIN) tries $(ECO3_ROUTE_TRIES) margin $(ECO3_FAULT_MARGIN)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# A try that leaves violations frees the held nets round them for the next;
# a joined pin that a try finds shut in frees the held nets over it.
$(ECO3_RESULTS)/6_final.odb: $(STAMPS)/eco3_layout.stamp
	$(PYTHON) scripts/base_digest.py check --def $(FLOW_RESULTS)/6_final.def --digest eco/base_digest.txt
	rm -rf $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_0_start.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco3 RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl RUN_LOG_NAME_STEM=6_0_eco3 run
	: > $(ECO3_RESULTS)/6_0_eco3_shut.txt
	faults=; for round in $$(seq $(ECO3_ROUTE_TRIES)); do \
	  $(PYTHON) scripts/eco_route_def.py hold --def $(ECO3_RESULTS)/6_0_eco3_connected.def --tech-lef $(TECH_LEF) \
	    --nets $(ECO3_RESULTS)/6_0_eco3_nets.txt --cells $(ECO3_RESULTS)/6_0_eco3_shut.txt $$faults \
	    --released $(ECO3_RESULTS)/6_0_eco3_released.txt --fault-margin $(ECO3_FAULT_MARGIN) \
	    --output $(ECO3_RESULTS)/6_0_eco3_held.def; \
	  log=$(ECO3_LOGS)/6_0_eco3_route_$$round.log; \
	  status=0; HELD_STEM=eco3 HELD_BOX_GUIDE=$(ECO3_BOX_GUIDE) HELD_BOX_MARGIN=$(ECO3_BOX_MARGIN) \
	    $(FLOW_MAKE) FLOW_VARIANT=eco3 RUN_SCRIPT=$(CURDIR)/flow/held_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco3_route_$$round run || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    $(PYTHON) tools/route_access.py --log $$log --pins $(ECO3_RESULTS)/6_0_eco3_pins.txt \
	      --output $(ECO3_RESULTS)/6_0_eco3_shut.txt || exit 1; \
	    left=access; echo "ECO3 route, try $$round: joined pins without access"; continue; \
	  fi; \
	  report=$(ECO3_REPORTS)/6_eco3_left.rpt; \
	  left=$$(grep -c '^violation type' $$report || true); \
	  echo "ECO3 route, try $$round: $$left violations, antenna check $$(cat $(ECO3_REPORTS)/6_eco3_antennas.txt)"; \
	  [ "$$left" = 0 ] && break; \
	  cp $$report $(ECO3_RESULTS)/6_0_eco3_faults_$$round.rpt; \
	  faults="$$faults --faults $(ECO3_RESULTS)/6_0_eco3_faults_$$round.rpt"; \
	done; [ "$$left" = 0 ] || { echo "ECO3: the held route left $$left after $(ECO3_ROUTE_TRIES) tries"; exit 1; }
	grep -qx pass $(ECO3_REPORTS)/6_eco3_antennas.txt \
	  || { echo "ECO3: antenna violations on the new routes"; exit 1; }
	$(PYTHON) scripts/eco_route_def.py splice --start $(ECO3_RESULTS)/6_0_eco3_connected.def \
	  --routed $(ECO3_RESULTS)/6_0_eco3_routed.def --output $(ECO3_RESULTS)/6_0_eco3_spliced.def
	HELD_STEM=eco3 HELD_OUTPUT=6_1_fill \
	  $(FLOW_MAKE) FLOW_VARIANT=eco3 RUN_SCRIPT=$(CURDIR)/flow/held_finish.tcl RUN_LOG_NAME_STEM=6_0_eco3_finish run
	cp $(ECO3_RESULTS)/6_0_start.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco3 do-6_report do-gds
	cp $(FLOW_RESULTS)/spares_stage.txt $(FLOW_RESULTS)/4_cts_clock_cells.txt $(ECO3_RESULTS)/
	cp -r $(FLOW_RESULTS)/clock_trim $(ECO3_RESULTS)/
	$(ECO3_CHECK_MAKE) gds_pins

eco3_layout: $(ECO3_RESULTS)/6_final.odb

# Used spares
# The committed list of the spare pins that the change uses is written from
# the stage's connection report; the spare check holds the final layout to
# it and every other spare to release 3.2's state.
eco3_used_list: $(ECO3_RESULTS)/6_final.odb
	{ echo "# Spare pins that release 3.3 uses, with their nets. Written by make eco3_used_list from the"; \
	  echo "# ECO stage's connection report; the spare check holds the final layout to it."; \
	  echo "instance,pin,net"; \
	  sed -n 's/^  \(spare_[^/]*\)\/\([^:]*\): .* -> \(.*\)$$/\1,\2,\3/p' $(ECO3_REPORTS)/6_eco3_connect.rpt | sort; \
	} > eco/spares_used.csv

# Base digest
# Written once from release 3.2's final DEF as make rebuilds it, and checked
# at the start of every ECO run.
eco3_digest: $(FLOW_RESULTS)/6_final.def scripts/base_digest.py
	$(PYTHON) scripts/base_digest.py write --def $(FLOW_RESULTS)/6_final.def --release 3.2 --digest eco/base_digest.txt

# The digest check seen to fail on release 3.2's DEF with one flop moved
# right by one site
ECO3_DIGEST_BAD_DIR ?= $(ECO3_DIR)/digest_bad

eco3_digest_bad: $(FLOW_RESULTS)/6_final.def scripts/base_digest.py tests/cases/digest_moved_cell.sed
	mkdir -p $(ECO3_DIGEST_BAD_DIR)
	sed -f tests/cases/digest_moved_cell.sed $(FLOW_RESULTS)/6_final.def > $(ECO3_DIGEST_BAD_DIR)/moved.def
	test "$$(diff $(FLOW_RESULTS)/6_final.def $(ECO3_DIGEST_BAD_DIR)/moved.def | grep -c '^<')" -eq 1 \
	  || { echo "digest_moved_cell.sed did not change exactly one line of the DEF"; exit 1; }
	status=0; $(PYTHON) scripts/base_digest.py check --def $(ECO3_DIGEST_BAD_DIR)/moved.def --digest eco/base_digest.txt \
	  --reference $(FLOW_RESULTS)/6_final.def > $(ECO3_DIGEST_BAD_DIR)/check.log 2>&1 || status=$$?; \
	cat $(ECO3_DIGEST_BAD_DIR)/check.log; \
	test $$status -eq 1 || { echo "digest check on the moved flop: exit $$status, expected 1"; exit 1; }
	grep -q 'u_core_reset\.first' $(ECO3_DIGEST_BAD_DIR)/check.log
	@echo "digest check fails on the moved flop as expected"

# Checks of the final layout
# The project's rules run on the ECO's results folder through a make of
# their own, which has no rule for a stage of the base flow and so takes the
# ECO's final files as they are. Views, clock reports and the check logs are
# written to their usual folders.
ECO3_CHECK_MAKE    = $(MAKE) --no-print-directory ECO_SUBMAKE=1 \
	FLOW_RESULTS=$(ECO3_RESULTS) FLOW_REPORTS=$(ECO3_REPORTS) SPARE_USED=eco/spares_used.csv
ECO3_LAYOUT_CHECKS := gds_pins views abstract_check clock_report clock_report_bad clock_places clock_places_bad \
	port_report path_groups clock_slew check_final lef_compare_bad

eco3_checks: $(ECO3_RESULTS)/6_final.odb
	$(ECO3_CHECK_MAKE) $(ECO3_LAYOUT_CHECKS)

# Setup at ss (90 and 80 MHz) and hold at ff (both modes) into the registers
# that the change feeds, on release 3.2's layout and on release 3.3's
ECO3_PATH_DIR  := $(ECO3_DIR)/paths
ECO3_PATH_RUNS := func_slow_11.111 func_slow_12.5 func_fast_12.5 shift_fast_12.5

eco3_paths: $(ECO3_RESULTS)/6_final.odb scripts/eco3_paths.tcl scripts/load_corner.tcl
	mkdir -p $(ECO3_PATH_DIR)
	for layout in base eco3; do \
	  for run in $(ECO3_PATH_RUNS); do \
	    set -- $$(echo $$run | tr _ ' '); \
	    MODE=$$1 CORNER=$$2 CORE_PERIOD_NS=$$3 ECO3_PATH_REPORT=$(CURDIR)/$(ECO3_PATH_DIR)/$${layout}_$$run.rpt \
	      SPEF=$(CURDIR)/$(ECO3_PATH_DIR)/$$layout.spef \
	      $(LAYOUT_ENV) LAYOUT_DB=$(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/$$layout/6_final.odb \
	      $(LAYOUT_SCRIPT) scripts/eco3_paths.tcl > $(ECO3_PATH_DIR)/$${layout}_$$run.log; \
	  done; \
	done
	rm -f $(ECO3_PATH_DIR)/*.spef
	cat $(ECO3_PATH_DIR)/*.rpt

# Picture of the new wiring and the used spare over the routed layout, for
# the run records. The layout's files are taken as they are.
ECO3_PICTURE = $(PYTHON_EXE) scripts/eco_picture.py --gds $(ECO3_RESULTS)/6_final.gds --def $(ECO3_RESULTS)/6_final.def \
	--cell-lef $(CELL_LEF) --tech-lef $(TECH_LEF)

eco3_picture: scripts/eco_picture.py eco/spares_used.csv
	mkdir -p $(ECO3_DIR)/pictures
	$(ECO3_PICTURE) --nets $(ECO3_RESULTS)/6_0_eco3_nets.txt --nets $(ECO3_RESULTS)/6_0_eco3_released.txt \
	  --used eco/spares_used.csv --window 165 595 245 675 --width 1200 \
	  --title "Release 3.3 on release 3.2, the register crossing (make eco3_picture)" \
	  --output $(ECO3_DIR)/pictures/release33_eco.png

# The picture seen to refuse a net that the change's DEF lacks
eco3_picture_bad: scripts/eco_picture.py tests/cases/eco_picture_nets.txt
	mkdir -p $(ECO3_DIR)/pictures/bad
	status=0; $(ECO3_PICTURE) --nets tests/cases/eco_picture_nets.txt --used eco/spares_used.csv \
	  --output $(ECO3_DIR)/pictures/bad/nets.png > $(ECO3_DIR)/pictures/bad/nets.log || status=$$?; \
	cat $(ECO3_DIR)/pictures/bad/nets.log; \
	test $$status -eq 1 || { echo "picture with an unknown net: exit $$status, expected 1"; exit 1; }
	grep -q '^eco picture: FAIL net eco3_acknowledge_held is not in ' $(ECO3_DIR)/pictures/bad/nets.log
	test ! -e $(ECO3_DIR)/pictures/bad/nets.png
	@echo "the picture refuses the unknown net as expected"

# Mask XOR
# Release 3.3 may change mcon, met1 to met4 and via to via3 alone. The XOR
# of release 3.2's and release 3.3's GDS, both with their pins on drawing
# metal, names every layer that differs and fails on any other.
ECO3_MASKS_DIR := $(ECO3_DIR)/masks
KIT_LAYERS     := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
MASK_XOR        = $(PYTHON_EXE) scripts/mask_xor.py --top $(TOP) --layer-properties $(KIT_LAYERS)

eco3_masks: $(ECO3_RESULTS)/6_final.pins
	mkdir -p $(ECO3_MASKS_DIR)
	$(MASK_XOR) --report $(ECO3_MASKS_DIR)/masks.rpt $(FLOW_RESULTS)/6_final.gds $(ECO3_RESULTS)/6_final.gds

# The XOR seen to fail, on release 3.2's GDS with one flop moved by a site
eco3_masks_bad: tests/cases/gds_moved_cell.py
	mkdir -p $(ECO3_MASKS_DIR)/bad
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py $(FLOW_RESULTS)/6_final.gds $(ECO3_MASKS_DIR)/bad/moved_cell.gds \
	  --top $(TOP) --cell sky130_fd_sc_hd__sdfxtp_1 --at 218.96 565.76 --shift 0.46
	status=0; $(MASK_XOR) --report $(ECO3_MASKS_DIR)/bad/masks.rpt $(FLOW_RESULTS)/6_final.gds \
	  $(ECO3_MASKS_DIR)/bad/moved_cell.gds > $(ECO3_MASKS_DIR)/bad/masks.log || status=$$?; \
	cat $(ECO3_MASKS_DIR)/bad/masks.log; \
	test $$status -eq 1 || { echo "mask XOR on the moved cell: exit $$status, expected 1"; exit 1; }
	grep -q '^FAIL base layer 66/20 poly.drawing differs' $(ECO3_MASKS_DIR)/bad/masks.log
	grep -q '^FAIL base layer 65/20 diff.drawing differs' $(ECO3_MASKS_DIR)/bad/masks.log

endif
