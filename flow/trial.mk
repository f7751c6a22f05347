# Trial route of release 2.2's metal-only change on the routed base
#
# The change is joined and routed on a copy of the base's final database in
# a results folder of its own (flow variant trial). It measures the room
# that the base leaves for such a change and ships nothing.
#
# The base's results are read and never made here. Named as prerequisites
# they would let make rerun the base flow, so the stamp hashes them in its
# recipe instead.

TRIAL_BASE    ?= $(FLOW_RESULTS)
TRIAL_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/trial
TRIAL_REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/trial
TRIAL_LOGS    := $(FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/trial
TRIAL_SCRIPTS := flow/trial.mk flow/trial.tcl flow/eco_lib.tcl flow/held_route.tcl flow/held_finish.tcl \
	scripts/eco_route_def.py tools/route_access.py
# Release 2.2 cut its 1,770 um chain into nine repeaters at a span of 200 um.
# The base's chain is 1,865 um, where 200 gives ten repeaters and 41 nets,
# one over the limit, so the span is raised to keep nine (longest 276 um).
TRIAL_REPEATER_SPAN ?= 210
# A spare group that holds the flag in place of the one nearest read_data[14]
# (release 2.2 used 2_2)
TRIAL_WEST_GROUP    ?=
TRIAL_BOX_GUIDE     ?= 300
TRIAL_BOX_MARGIN    ?= 10
TRIAL_ROUTE_TRIES   ?= 6
# Reach round a violation between routed nets within which held nets are
# routed again, in database units
TRIAL_FAULT_MARGIN  ?= 500

$(STAMPS)/trial_route.stamp: $(sort $(TRIAL_SCRIPTS)) FORCE
	for file in 6_final.odb 6_final.def 6_final.sdc; do \
	  test -f $(TRIAL_BASE)/$$file || { echo "Trial: no $$file in $(TRIAL_BASE)"; exit 1; }; \
	done
	mkdir -p $(@D)
	{ sha256sum $(filter-out FORCE,$^) $(TRIAL_BASE)/6_final.odb $(TRIAL_BASE)/6_final.def; \
	  echo "span $(TRIAL_REPEATER_SPAN) west '$(TRIAL_WEST_GROUP)' guide $(TRIAL_BOX_GUIDE) $(TRIAL_BOX_MARGIN)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# Joins and held route
# Each try holds every net but the new and changed ones as special wiring.
# Violations left after the last try are a miss of the trial, which the
# report gives, and the layout is finished with them.
# A joined spare pin that a try finds shut in puts its spare on the list to
# avoid, and the change is joined again with a twin of the spare where its
# group has one; a pin that stays joined frees the held nets over it. A try
# that leaves violations on joined spare pins avoids those spares in the
# same way, once each. Violations elsewhere free the held nets round them.
TRIAL_JOIN = TRIAL_REPEATER_SPAN=$(TRIAL_REPEATER_SPAN) TRIAL_WEST_GROUP=$(TRIAL_WEST_GROUP) \
	$(FLOW_MAKE) FLOW_VARIANT=trial RUN_SCRIPT=$(CURDIR)/flow/trial.tcl RUN_LOG_NAME_STEM=6_0_trial run

$(TRIAL_RESULTS)/6_final.odb: $(STAMPS)/trial_route.stamp
	rm -rf $(TRIAL_RESULTS) $(TRIAL_REPORTS) $(TRIAL_LOGS)
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS)
	cp $(TRIAL_BASE)/6_final.odb $(TRIAL_RESULTS)/6_0_start.odb
	cp $(TRIAL_BASE)/6_final.sdc $(TRIAL_RESULTS)/6_0_start.sdc
	$(TRIAL_JOIN)
	: > $(TRIAL_RESULTS)/6_0_trial_shut.txt
	: > $(TRIAL_RESULTS)/6_0_trial_avoid.txt
	faults=; for round in $$(seq $(TRIAL_ROUTE_TRIES)); do \
	  $(PYTHON) scripts/eco_route_def.py hold --def $(TRIAL_RESULTS)/6_0_trial_connected.def --tech-lef $(TECH_LEF) \
	    --nets $(TRIAL_RESULTS)/6_0_trial_nets.txt --cells $(TRIAL_RESULTS)/6_0_trial_shut.txt $$faults \
	    --released $(TRIAL_RESULTS)/6_0_trial_released.txt --fault-margin $(TRIAL_FAULT_MARGIN) \
	    --output $(TRIAL_RESULTS)/6_0_trial_held.def; \
	  log=$(TRIAL_LOGS)/6_0_trial_route_$$round.log; \
	  status=0; HELD_STEM=trial HELD_BOX_GUIDE=$(TRIAL_BOX_GUIDE) HELD_BOX_MARGIN=$(TRIAL_BOX_MARGIN) \
	    $(FLOW_MAKE) FLOW_VARIANT=trial RUN_SCRIPT=$(CURDIR)/flow/held_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_trial_route_$$round run || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    $(PYTHON) tools/route_access.py --log $$log --pins $(TRIAL_RESULTS)/6_0_trial_pins.txt \
	      --output $(TRIAL_RESULTS)/6_0_trial_shut.txt || exit 1; \
	    awk '{ sub("/[^/]*$$", "", $$5); print $$5 }' $(TRIAL_RESULTS)/6_0_trial_shut.txt \
	      >> $(TRIAL_RESULTS)/6_0_trial_avoid.txt; \
	    $(TRIAL_JOIN) > $(TRIAL_LOGS)/6_0_trial_join_$$round.log || exit 1; \
	    awk 'NR == FNR { joined[$$5]; next } $$5 in joined' $(TRIAL_RESULTS)/6_0_trial_pins.txt \
	      $(TRIAL_RESULTS)/6_0_trial_shut.txt > $(TRIAL_RESULTS)/6_0_trial_shut.new; \
	    mv $(TRIAL_RESULTS)/6_0_trial_shut.new $(TRIAL_RESULTS)/6_0_trial_shut.txt; \
	    left=access; echo "Trial route, try $$round: joined pins without access"; continue; \
	  fi; \
	  report=$(TRIAL_REPORTS)/6_trial_left.rpt; \
	  left=$$(grep -c '^violation type' $$report || true); \
	  echo "Trial route, try $$round: $$left violations, antenna check $$(cat $(TRIAL_REPORTS)/6_trial_antennas.txt)"; \
	  [ "$$left" = 0 ] && break; \
	  $(PYTHON) scripts/eco_route_def.py struck --faults $$report --pins $(TRIAL_RESULTS)/6_0_trial_pins.txt \
	    --output $(TRIAL_RESULTS)/6_0_trial_struck.txt; \
	  struck=$$(awk '{ sub("/[^/]*$$", "", $$5) } $$5 ~ /^spare_/ { print $$5 }' $(TRIAL_RESULTS)/6_0_trial_struck.txt \
	    | sort -u | grep -vxF -f $(TRIAL_RESULTS)/6_0_trial_avoid.txt || true); \
	  if [ -n "$$struck" ]; then \
	    echo "$$struck" >> $(TRIAL_RESULTS)/6_0_trial_avoid.txt; \
	    $(TRIAL_JOIN) > $(TRIAL_LOGS)/6_0_trial_join_$$round.log || exit 1; \
	    awk 'NR == FNR { joined[$$5]; next } $$5 in joined' $(TRIAL_RESULTS)/6_0_trial_pins.txt \
	      $(TRIAL_RESULTS)/6_0_trial_shut.txt > $(TRIAL_RESULTS)/6_0_trial_shut.new; \
	    mv $(TRIAL_RESULTS)/6_0_trial_shut.new $(TRIAL_RESULTS)/6_0_trial_shut.txt; \
	    echo "Trial route, try $$round: violations on the joined pins of" $$struck; continue; \
	  fi; \
	  cp $$report $(TRIAL_RESULTS)/6_0_trial_faults_$$round.rpt; \
	  faults="$$faults --faults $(TRIAL_RESULTS)/6_0_trial_faults_$$round.rpt"; \
	done; echo "$$left" > $(TRIAL_RESULTS)/6_0_trial_left.txt; [ "$$left" != access ]
	grep -qx pass $(TRIAL_REPORTS)/6_trial_antennas.txt \
	  || { echo "Trial: antenna violations on the new routes"; exit 1; }
	$(PYTHON) scripts/eco_route_def.py splice --start $(TRIAL_RESULTS)/6_0_trial_connected.def \
	  --routed $(TRIAL_RESULTS)/6_0_trial_routed.def --output $(TRIAL_RESULTS)/6_0_trial_spliced.def
	HELD_STEM=trial HELD_OUTPUT=6_final \
	  $(FLOW_MAKE) FLOW_VARIANT=trial RUN_SCRIPT=$(CURDIR)/flow/held_finish.tcl RUN_LOG_NAME_STEM=6_0_trial_finish run

.PHONY: trial_route trial_report trial_report_bad
trial_route: $(TRIAL_RESULTS)/6_final.odb

# Nets, slews and detours
# The nets routed are those whose wiring in the trial's DEF differs from the
# base's, new nets included. Slews are at the slow corner on the kit's
# largest extraction rules. The limits are the specification's.
TRIAL_MAX_NETS := 40
TRIAL_MAX_SLEW := 0.5
$(TRIAL_REPORTS)/trial_measures.txt: $(TRIAL_RESULTS)/6_final.odb scripts/trial_report.py scripts/trial_report.tcl \
		scripts/load_corner.tcl
	$(PYTHON) scripts/trial_report.py nets --base $(TRIAL_BASE)/6_final.def --trial $(TRIAL_RESULTS)/6_final.def \
	  --output $(TRIAL_REPORTS)/trial_nets.txt
	if [ "$$(cat $(TRIAL_RESULTS)/6_0_trial_left.txt)" != 0 ]; then \
	  echo "# not measured: violations left in the trial's route" > $@; exit 0; fi; \
	TRIAL_NETS=$(CURDIR)/$(TRIAL_REPORTS)/trial_nets.txt TRIAL_MEASURES=$(CURDIR)/$@ \
	  MODE=func CORNER=slow SPEF=$(CURDIR)/$(TRIAL_REPORTS)/trial.slow.spef \
	  $(LAYOUT_ENV) LAYOUT_DB=$(TRIAL_RESULTS)/6_final.odb $(LAYOUT_SCRIPT) scripts/trial_report.tcl \
	  > $(TRIAL_REPORTS)/trial_measures.log
	rm -f $(TRIAL_REPORTS)/trial.slow.spef

TRIAL_CHECK = $(PYTHON) scripts/trial_report.py check --nets $(TRIAL_REPORTS)/trial_nets.txt \
	--measures $(TRIAL_REPORTS)/trial_measures.txt --left $(TRIAL_RESULTS)/6_0_trial_left.txt

trial_report: $(TRIAL_REPORTS)/trial_measures.txt
	$(TRIAL_CHECK) --max-nets $(TRIAL_MAX_NETS) --max-slew $(TRIAL_MAX_SLEW) --pending signoff/pending \
	  --output $(TRIAL_REPORTS)/trial_report.rst

# The check seen to fail on the trial's own figures under a net limit below
# them
trial_report_bad: $(TRIAL_REPORTS)/trial_measures.txt tests/cases/trial_limits_tight.txt
	mkdir -p $(TRIAL_REPORTS)/bad
	status=0; $(TRIAL_CHECK) --limits tests/cases/trial_limits_tight.txt \
	  --output $(TRIAL_REPORTS)/bad/trial_report.rst > $(TRIAL_REPORTS)/bad/check.log 2>&1 || status=$$?; \
	cat $(TRIAL_REPORTS)/bad/check.log; \
	test $$status -eq 1 || { echo "trial check under a net limit of 10: exit $$status, expected 1"; exit 1; }
	grep -q '^FAIL nets: ' $(TRIAL_REPORTS)/bad/check.log
	@echo "trial check fails on the net limit as expected"
