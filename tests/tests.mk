# Frame marker runs, the lockstep run against release 1.0 and the marker
# model tests

.PHONY: release10_src marker_bench marker_runs marker_release lockstep lockstep_bad \
	model_marker_test model_marker_bad

# Release 1.0's sources
# They are taken from release 1.0's commit by git at build time, and none is
# committed. A checkout without that commit in its history fails here.
RELEASE_1_0     := 719cd82
RELEASE10_DIR   := $(BUILD)/release_1.0
RELEASE10_MODEL := $(RELEASE10_DIR)/model/pcc_model.py

release10_src:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null \
	  || { echo "release 1.0's commit $(RELEASE_1_0) is not in this checkout's history, which the lockstep and" \
	       "marker model tests need; fetch the whole history (git fetch --unshallow)"; exit 1; }
	mkdir -p $(RELEASE10_DIR)/rtl $(RELEASE10_DIR)/model
	git show $(RELEASE_1_0):design.json > $(RELEASE10_DIR)/design.json
	for file in $$($(PYTHON) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
	    $(RELEASE10_DIR)/design.json) model/pcc_model.py; do \
	  git show $(RELEASE_1_0):$$file > $(RELEASE10_DIR)/$$file.new; \
	  cmp -s $(RELEASE10_DIR)/$$file.new $(RELEASE10_DIR)/$$file && rm $(RELEASE10_DIR)/$$file.new \
	    || mv $(RELEASE10_DIR)/$$file.new $(RELEASE10_DIR)/$$file; \
	done
	$(PYTHON) scripts/prefix_modules.py --prefix release_ --out $(RELEASE10_DIR)/prefixed $(RELEASE10_RTL)

RELEASE10_FILES   := $(shell git show $(RELEASE_1_0):design.json 2>/dev/null \
	| $(PYTHON) -c "import json,sys; print(' '.join(json.load(sys.stdin)['files']))" 2>/dev/null)
RELEASE10_RTL      = $(addprefix $(RELEASE10_DIR)/,$(RELEASE10_FILES))
RELEASE10_PREFIXED = $(addprefix $(RELEASE10_DIR)/prefixed/release_,$(notdir $(RELEASE10_FILES)))

# Marker bench
# The marker runs go at both core periods, 12.5 and 11.111 ns.
# The released testbench is locked, so the marker runs stand in a copy of it
# with the marker tests added, written here from tests/marker_tb.patch. The
# sign-off configurations run it as their extra bench with the same plusargs.
MARKER_DIR   := $(BUILD)/marker
MARKER_BENCH := $(MARKER_DIR)/marabou_pcc_tb.sv
MARKER_RUNS  := '+test=marker_aligned +seed=21' '+test=marker_reset +seed=22' '+test=marker_restart +seed=23' \
	'+test=marker_errors +seed=24' '+test=marker_clear +seed=25'
MARKER_FLAG_RUNS := marker_reset marker_restart marker_errors marker_clear

$(STAMPS)/marker_bench.stamp: tb/marabou_pcc_tb.sv tests/marker_tb.patch FORCE
	$(content_stamp)

$(MARKER_BENCH): $(STAMPS)/marker_bench.stamp
	rm -rf $(MARKER_DIR)/src
	mkdir -p $(MARKER_DIR)/src/tb
	cp tb/marabou_pcc_tb.sv $(MARKER_DIR)/src/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(MARKER_DIR)/src -i $(CURDIR)/tests/marker_tb.patch \
	  || { echo "tests/marker_tb.patch does not apply to the released testbench"; exit 1; }
	cp $(MARKER_DIR)/src/tb/marabou_pcc_tb.sv $@

marker_bench: $(MARKER_BENCH)

marker_runs: $(MARKER_BENCH)
	tools/marker_bench.sh -w $(MARKER_DIR)/head -b $(MARKER_BENCH) $(RTL_FILES) -- $(MARKER_RUNS)
	MARKER_DESIGN=design_90mhz.json tools/marker_bench.sh -w $(MARKER_DIR)/head_90mhz -b $(MARKER_BENCH) \
	  $(RTL_FILES) -- $(MARKER_RUNS)

# On release 1.0's RTL COEF_ALIGN never sets and CONTROL bit 1 reads 0, so
# every marker run must fail, and only on those two bits. A build that
# breaks, a run that ends without a verdict, or any other miss fails this
# target.
marker_release: $(MARKER_BENCH) release10_src
	status=0; \
	tools/marker_bench.sh -k -w $(MARKER_DIR)/release -b $(MARKER_BENCH) $(RELEASE10_RTL) -- $(MARKER_RUNS) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "marker runs on release 1.0: exit $$status, expected 1 (runs failing)"; exit 1; fi
	for test in marker_aligned $(MARKER_FLAG_RUNS); do \
	  log=$$(ls $(MARKER_DIR)/release/test=$$test,*.log); \
	  if grep -q '^BENCH PASS' $$log; then echo "$$test passed on release 1.0"; exit 1; fi; \
	  grep -q '^BENCH FAIL cycle' $$log || { echo "$$test: no failure reported"; exit 1; }; \
	  if grep '^BENCH FAIL cycle' $$log | grep -v -e 'COEF_ALIGN' -e 'CONTROL read'; then \
	    echo "$$test: failures above are not on COEF_ALIGN or MARKER"; exit 1; fi; \
	done
	for test in $(MARKER_FLAG_RUNS); do \
	  grep -q 'COEF_ALIGN 0, expected 1' $(MARKER_DIR)/release/test=$$test,*.log \
	    || { echo "$$test: COEF_ALIGN was not missed"; exit 1; }; \
	done
	grep -q 'CONTROL read 00000001, expected 00000003' $(MARKER_DIR)/release/test=marker_aligned,*.log
	@echo "marker runs fail on release 1.0 as expected"

# Lockstep
# Release 1.0's RTL, with its module names prefixed, and the RTL of this
# checkout run on the same random stimulus with MARKER = 0, and every output
# is compared in every cycle.
LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_SEEDS   := 1 2 3 4
LOCKSTEP_CYCLES  := 300000
LOCKSTEP_BAD_RTL := $(addprefix $(LOCKSTEP_DIR)/bad_src/,$(RTL_FILES))

lockstep: release10_src
	tools/lockstep.sh -w $(LOCKSTEP_DIR)/run -c $(LOCKSTEP_CYCLES) -r "$(RELEASE10_PREFIXED)" -e "$(RTL_FILES)" \
	  $(LOCKSTEP_SEEDS)

# The bad case is applied to a copy of this checkout's RTL. Files that come
# out the same are left alone, which spares the simulator's build.
lockstep_bad: release10_src
	rm -rf $(LOCKSTEP_DIR)/bad_new
	mkdir -p $(LOCKSTEP_DIR)/bad_new $(LOCKSTEP_DIR)/bad_src/rtl
	cp -r rtl $(LOCKSTEP_DIR)/bad_new/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(LOCKSTEP_DIR)/bad_new \
	  -i $(CURDIR)/tests/cases/lockstep_coef_ready_late.patch
	for file in $(LOCKSTEP_DIR)/bad_new/rtl/*.sv; do \
	  target=$(LOCKSTEP_DIR)/bad_src/rtl/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	status=0; \
	tools/lockstep.sh -w $(LOCKSTEP_DIR)/bad -c 100000 -r "$(RELEASE10_PREFIXED)" -e "$(LOCKSTEP_BAD_RTL)" 1 \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep on the bad case: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	grep -q '^MISMATCH .*: coef_ready ' $(LOCKSTEP_DIR)/bad/seed1.log
	grep -q '^lockstep: FAIL, [1-9][0-9]* mismatches' $(LOCKSTEP_DIR)/bad/seed1.log
	@echo "lockstep fails on the bad case as expected"

# Marker model tests
# The model's marker cases, and with MARKER off the same words and status as
# release 1.0's model on every case
model_marker_test: release10_src
	PCC_RELEASE_MODEL=$(RELEASE10_MODEL) $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_marker.py

# A copy that skips the check on pad words must fail exactly the three
# tests below, so the target passes only when those fail.
MODEL_BAD_DIR ?= $(BUILD)/model_marker_bad
MODEL_BAD_MISSES := \
	"tests/test_model_marker.py::test_flag[marker_short_frame_follower-run0]" \
	"tests/test_model_marker.py::test_flag[marker_short_row_pad_marker-run0]" \
	"tests/test_model_marker.py::test_command_line"

model_marker_bad: release10_src
	rm -rf $(MODEL_BAD_DIR)
	mkdir -p $(MODEL_BAD_DIR)/model
	cp model/pcc_model.py $(MODEL_BAD_DIR)/model/
	patch --batch --no-backup-if-mismatch -p1 -d $(MODEL_BAD_DIR) -i $(CURDIR)/tests/cases/marker_bad_pads.patch
	status=0; PCC_MODEL=$(MODEL_BAD_DIR)/model/pcc_model.py PCC_RELEASE_MODEL=$(RELEASE10_MODEL) \
	  $(PYTHON) -m pytest -q -rf -p no:cacheprovider \
	  -k "pad_marker or follower or command_line" tests/test_model_marker.py > $(MODEL_BAD_DIR)/pytest.log || status=$$?; \
	sed -n 's/^FAILED //p' $(MODEL_BAD_DIR)/pytest.log | sed 's/ - .*//' | sort > $(MODEL_BAD_DIR)/failed.txt; \
	cat $(MODEL_BAD_DIR)/failed.txt; \
	printf '%s\n' $(MODEL_BAD_MISSES) | sort | diff - $(MODEL_BAD_DIR)/failed.txt \
	  || { echo "the broken model did not fail exactly the expected tests"; exit 1; }; \
	test $$status -eq 1 || { echo "pytest ended with status $$status, not 1"; exit 1; }
	@echo "broken model rejected as expected"
