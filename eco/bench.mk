# Release 2.2: the stall runs, the lockstep run against release 2.1 and the
# model's stall tests

ifndef ECO_SUBMAKE

.PHONY: eco2_marker_bench eco2_stall_runs eco2_stall_release eco2_lockstep eco2_lockstep_bad eco2_model_test \
	eco2_model_bad

# Bench with the marker runs and the stall runs
# The sign-off configurations run it as their extra bench: the released
# testbench with tests/marker_tb.patch, then eco/tb.patch.
ECO2_EXTRA_DIR   := $(ECO2_DIR)/extra_bench
ECO2_EXTRA_BENCH := $(ECO2_EXTRA_DIR)/marabou_pcc_tb.sv
ECO2_STALL_RUNS  := '+test=stall_edges +seed=31' '+test=stall_ends +seed=32' \
	'+test=stall_resets +seed=33 +reg_period_ns=50.3 +verilator+rand+reset+2' \
	'+test=stall_workload +seed=34 +reg_period_ns=49.7'
ECO2_STALL_TESTS := stall_edges stall_ends stall_resets stall_workload
ECO2_STALL_DIR   := $(ECO2_DIR)/stall
RELEASED_RUNS    := $(shell $(PYTHON) -c "import json; print(' '.join(\"'%s'\" % run for run in \
	json.load(open('eco/design.json'))['bench']['plusargs']))")

$(STAMPS)/eco2_extra_bench.stamp: tb/marabou_pcc_tb.sv tests/marker_tb.patch eco/tb.patch FORCE
	$(content_stamp)

$(ECO2_EXTRA_BENCH): $(STAMPS)/eco2_extra_bench.stamp
	rm -rf $(ECO2_EXTRA_DIR)/src
	mkdir -p $(ECO2_EXTRA_DIR)/src/tb
	cp tb/marabou_pcc_tb.sv $(ECO2_EXTRA_DIR)/src/tb/
	for p in tests/marker_tb.patch eco/tb.patch; do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_EXTRA_DIR)/src -i $(CURDIR)/$$p \
	    || { echo "$$p does not apply to the marker bench"; exit 1; }; \
	done
	cp $(ECO2_EXTRA_DIR)/src/tb/marabou_pcc_tb.sv $@

eco2_marker_bench: $(ECO2_EXTRA_BENCH)

eco2_bench eco2_bench_90mhz eco2_function: $(ECO2_EXTRA_BENCH)

# Stall runs on the patched RTL at both core periods
eco2_stall_runs: $(ECO2_EXTRA_BENCH) $(ECO2_STAMP)
	tools/marker_bench.sh -w $(ECO2_STALL_DIR)/eco -b $(ECO2_EXTRA_BENCH) $(ECO2_RTL) -- $(ECO2_STALL_RUNS)
	MARKER_DESIGN=eco/design_90mhz.json tools/marker_bench.sh -w $(ECO2_STALL_DIR)/eco_90mhz \
	  -b $(ECO2_EXTRA_BENCH) $(ECO2_RTL) -- $(ECO2_STALL_RUNS)

# On release 2.1's RTL bit 14 reads 0. The released runs that never stall the
# output pass there, the backpressure runs and every stall run fail, and every
# failure is on STALLED. A build that breaks or a run without a verdict fails
# this target.
eco2_stall_release: $(ECO2_EXTRA_BENCH)
	status=0; \
	tools/marker_bench.sh -k -w $(ECO2_STALL_DIR)/release -b $(ECO2_EXTRA_BENCH) $(RTL_FILES) \
	  -- $(RELEASED_RUNS) $(ECO2_STALL_RUNS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "runs on release 2.1: exit $$status, expected 1 (runs failing)"; exit 1; fi
	for log in $(ECO2_STALL_DIR)/release/test=*.log; do \
	  case $$(basename $$log) in \
	    test=backpressure,* | test=stall_*) \
	      if grep -q '^BENCH PASS' $$log; then echo "$$log passed on release 2.1"; exit 1; fi; \
	      grep -q '^BENCH FAIL cycle .*STALLED' $$log || { echo "$$log: no miss on STALLED"; exit 1; }; \
	      if grep '^BENCH FAIL cycle' $$log | grep -v 'STALLED'; then \
	        echo "$$log: failures above are not on STALLED"; exit 1; fi ;; \
	    *) grep -q '^BENCH PASS' $$log || { echo "$$log failed on release 2.1"; exit 1; } ;; \
	  esac; \
	done
	test $$(ls $(ECO2_STALL_DIR)/release/test=stall_*.log | wc -l) -eq $(words $(ECO2_STALL_TESTS))
	@echo "stall runs and backpressure runs fail on release 2.1, only on STALLED, as expected"

# Lockstep
# Release 2.1's RTL, with its module names prefixed, and the patched RTL on
# the same random stimulus with backpressure, resets and STATUS traffic.
# Every output is compared in every cycle, reg_rdata[14] aside.
ECO2_LOCKSTEP_DIR   := $(ECO2_DIR)/lockstep
ECO2_LOCKSTEP_SEEDS := 1 2 3
ECO2_RELEASE21      := $(addprefix $(ECO2_LOCKSTEP_DIR)/release21/release_,$(notdir $(RTL_FILES)))
ECO2_LOCKSTEP_BAD   := $(addprefix $(ECO2_LOCKSTEP_DIR)/bad_src/,$(RTL_FILES))

$(ECO2_RELEASE21) &: $(RTL_FILES) scripts/prefix_modules.py
	$(PYTHON) scripts/prefix_modules.py --prefix release_ --out $(ECO2_LOCKSTEP_DIR)/release21 $(RTL_FILES)

eco2_lockstep: $(ECO2_RELEASE21) $(ECO2_STAMP)
	tools/lockstep.sh -w $(ECO2_LOCKSTEP_DIR)/run -c 300000 -d STALLED -r "$(ECO2_RELEASE21)" \
	  -e "$(ECO2_RTL)" $(ECO2_LOCKSTEP_SEEDS)

# The bad case shows STALLED in bit 15 as well, applied to a copy of the
# patched RTL
eco2_lockstep_bad: $(ECO2_RELEASE21) $(ECO2_STAMP)
	rm -rf $(ECO2_LOCKSTEP_DIR)/bad_new
	mkdir -p $(ECO2_LOCKSTEP_DIR)/bad_new $(ECO2_LOCKSTEP_DIR)/bad_src/rtl
	cp -r $(ECO2_SRC)/rtl $(ECO2_LOCKSTEP_DIR)/bad_new/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_LOCKSTEP_DIR)/bad_new \
	  -i $(CURDIR)/tests/cases/eco2_lockstep_stall_leak.patch
	for file in $(ECO2_LOCKSTEP_DIR)/bad_new/rtl/*.sv; do \
	  target=$(ECO2_LOCKSTEP_DIR)/bad_src/rtl/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	status=0; \
	tools/lockstep.sh -w $(ECO2_LOCKSTEP_DIR)/bad -c 300000 -d STALLED -r "$(ECO2_RELEASE21)" \
	  -e "$(ECO2_LOCKSTEP_BAD)" 1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep on the bad case: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	grep -q '^MISMATCH .*: reg_rdata ' $(ECO2_LOCKSTEP_DIR)/bad/seed1.log
	grep -q '^lockstep: FAIL, [1-9][0-9]* mismatches' $(ECO2_LOCKSTEP_DIR)/bad/seed1.log
	@echo "lockstep fails on the bad case as expected"

# Model
# The stall tests run on the patched model, beside release 2.1's model
ECO2_MODEL_BAD_DIR := $(ECO2_DIR)/model_bad

eco2_model_test: $(ECO2_STAMP)
	PCC_MODEL=$(ECO2_MODEL) PCC_RELEASE_MODEL=model/pcc_model.py \
	  $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_stall.py

# A copy in which the clear wins over a set in its cycle must fail exactly the
# tests below.
ECO2_MODEL_BAD_MISSES := \
	"tests/test_model_stall.py::test_reads[clear_meets_set]" \
	"tests/test_model_stall.py::test_status_word"

eco2_model_bad: $(ECO2_STAMP)
	rm -rf $(ECO2_MODEL_BAD_DIR)
	mkdir -p $(ECO2_MODEL_BAD_DIR)/model
	cp $(ECO2_MODEL) $(ECO2_MODEL_BAD_DIR)/model/
	patch --batch --no-backup-if-mismatch -p1 -d $(ECO2_MODEL_BAD_DIR) -i $(CURDIR)/tests/cases/stall_clear_wins.patch
	status=0; PCC_MODEL=$(ECO2_MODEL_BAD_DIR)/model/pcc_model.py PCC_RELEASE_MODEL=model/pcc_model.py \
	  $(PYTHON) -m pytest -q -rf -p no:cacheprovider tests/test_model_stall.py > $(ECO2_MODEL_BAD_DIR)/pytest.log \
	  || status=$$?; \
	sed -n 's/^FAILED //p' $(ECO2_MODEL_BAD_DIR)/pytest.log | sed 's/ - .*//' | sort > $(ECO2_MODEL_BAD_DIR)/failed.txt; \
	cat $(ECO2_MODEL_BAD_DIR)/failed.txt; \
	printf '%s\n' $(ECO2_MODEL_BAD_MISSES) | sort | diff - $(ECO2_MODEL_BAD_DIR)/failed.txt \
	  || { echo "the broken model did not fail exactly the expected tests"; exit 1; }; \
	test $$status -eq 1 || { echo "pytest ended with status $$status, not 1"; exit 1; }
	@echo "broken model rejected as expected"

endif
