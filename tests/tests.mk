# Marker and stall runs, the lockstep runs of release 3.2's RTL against
# releases 1.0, 2.2 and 3.0 and of release 3.3's against release 3.0, the
# proof of release 3.0's RTL against release 3.2's, the model's marker and
# stall tests, the clock gate checks and the mutant proofs

.PHONY: release10_src release21_src release22_src marker_runs marker_release stall_runs stall_release \
	lockstep lockstep_bad lockstep22 lockstep22_bad model_marker_test model_marker_bad model_stall_test model_stall_bad \
	release30_src lockstep30 lockstep30_bad lockstep33 lockstep33_bad rtl_equivalence30 rtl_equivalence30_bad

# Release 1.0's sources
# They are taken from release 1.0's commit by git at build time, and none is
# committed. A checkout without that commit in its history fails here. Each
# file is written under a name of the shell's own and then renamed, because
# CI runs two steps side by side that both take these sources.
RELEASE_1_0     := 719cd82
RELEASE10_DIR   := $(BUILD)/release_1.0
RELEASE10_MODEL := $(RELEASE10_DIR)/model/pcc_model.py

release10_src:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null \
	  || { echo "release 1.0's commit $(RELEASE_1_0) is not in this checkout's history, which the lockstep and" \
	       "marker model tests need; fetch the whole history (git fetch --unshallow)"; exit 1; }
	mkdir -p $(RELEASE10_DIR)/rtl $(RELEASE10_DIR)/model
	for file in design.json $(RELEASE10_FILES) model/pcc_model.py; do \
	  git show $(RELEASE_1_0):$$file > $(RELEASE10_DIR)/$$file.$$$$; \
	  cmp -s $(RELEASE10_DIR)/$$file.$$$$ $(RELEASE10_DIR)/$$file && rm $(RELEASE10_DIR)/$$file.$$$$ \
	    || mv $(RELEASE10_DIR)/$$file.$$$$ $(RELEASE10_DIR)/$$file; \
	done
	$(PYTHON) scripts/prefix_modules.py --prefix release_ --out $(RELEASE10_DIR)/prefixed $(RELEASE10_RTL)

RELEASE10_FILES   := $(shell git show $(RELEASE_1_0):design.json 2>/dev/null \
	| $(PYTHON) -c "import json,sys; print(' '.join(json.load(sys.stdin)['files']))" 2>/dev/null)
RELEASE10_RTL      = $(addprefix $(RELEASE10_DIR)/,$(RELEASE10_FILES))
RELEASE10_PREFIXED = $(addprefix $(RELEASE10_DIR)/prefixed/release_,$(notdir $(RELEASE10_FILES)))

# Releases 2.1 and 2.2
# Release 2.2 is release 2.1's RTL and model with the patches of its commit
# applied, so both are taken from that commit by git at build time. Release
# 2.1's files are written and renamed as release 1.0's are, and release 2.2's
# are made in a folder of the shell's own.
RELEASE_2_2     := 7c0bfa6
RELEASE21_DIR   := $(BUILD)/release_2.1
RELEASE22_DIR   := $(BUILD)/release_2.2
RELEASE2_FILES  := $(shell git show $(RELEASE_2_2):design.json 2>/dev/null \
	| $(PYTHON) -c "import json,sys; print(' '.join(json.load(sys.stdin)['files']))" 2>/dev/null)
RELEASE21_RTL      = $(addprefix $(RELEASE21_DIR)/,$(RELEASE2_FILES))
RELEASE21_MODEL   := $(RELEASE21_DIR)/model/pcc_model.py
RELEASE22_PREFIXED = $(addprefix $(RELEASE22_DIR)/prefixed/release_,$(notdir $(RELEASE2_FILES)))

release21_src:
	@git cat-file -e $(RELEASE_2_2)^{commit} 2>/dev/null \
	  || { echo "release 2.2's commit $(RELEASE_2_2) is not in this checkout's history, which the lockstep and" \
	       "stall tests need; fetch the whole history (git fetch --unshallow)"; exit 1; }
	mkdir -p $(RELEASE21_DIR)/rtl $(RELEASE21_DIR)/model
	for file in $(RELEASE2_FILES) model/pcc_model.py; do \
	  git show $(RELEASE_2_2):$$file > $(RELEASE21_DIR)/$$file.$$$$; \
	  cmp -s $(RELEASE21_DIR)/$$file.$$$$ $(RELEASE21_DIR)/$$file && rm $(RELEASE21_DIR)/$$file.$$$$ \
	    || mv $(RELEASE21_DIR)/$$file.$$$$ $(RELEASE21_DIR)/$$file; \
	done

release22_src: release21_src
	mkdir -p $(RELEASE22_DIR)/prefixed
	scratch=$$(mktemp -d $(RELEASE22_DIR)/new.XXXXXX); \
	trap "rm -rf $$scratch" EXIT; \
	mkdir $$scratch/rtl $$scratch/model; \
	for file in $(RELEASE2_FILES) model/pcc_model.py; do cp $(RELEASE21_DIR)/$$file $$scratch/$$file; done; \
	for patch in eco/rtl.patch eco/model.patch; do \
	  git show $(RELEASE_2_2):$$patch | patch --batch --forward --no-backup-if-mismatch -p1 -d $$scratch \
	    || { echo "$$patch of release 2.2 does not apply"; exit 1; }; \
	done; \
	$(PYTHON) scripts/prefix_modules.py --prefix release_ --out $$scratch/prefixed \
	  $(addprefix $$scratch/,$(RELEASE2_FILES)); \
	for file in $$scratch/prefixed/*.sv; do \
	  target=$(RELEASE22_DIR)/prefixed/$$(basename $$file); \
	  cmp -s $$file $$target || mv $$file $$target; \
	done

# Marker and stall runs
# The testbench holds every run. The sign-off configurations take twelve of
# them as the design's bench and the other nine as their extra bench; make
# signoff runs the marker and stall runs here as well, at both core periods,
# on release 3.3's RTL.
MARKER_RUNS  := '+test=marker_aligned +seed=21' '+test=marker_reset +seed=22' '+test=marker_restart +seed=23' \
	'+test=marker_errors +seed=24' '+test=marker_clear +seed=25'
MARKER_FLAG_RUNS := marker_reset marker_restart marker_errors marker_clear
MARKER_DIR   := $(BUILD)/marker
BENCH_FILE   := tb/marabou_pcc_tb.sv

marker_runs: $(ECO3_STAMP)
	tools/marker_bench.sh -w $(MARKER_DIR)/head -b $(BENCH_FILE) $(ECO3_RTL) -- $(MARKER_RUNS)
	MARKER_DESIGN=design_90mhz.json tools/marker_bench.sh -w $(MARKER_DIR)/head_90mhz -b $(BENCH_FILE) \
	  $(ECO3_RTL) -- $(MARKER_RUNS)

# On release 1.0's RTL COEF_ALIGN never sets and CONTROL bit 1 reads 0, so
# every marker run must fail, and only on those two bits. A build that
# breaks, a run that ends without a verdict, or any other miss fails this
# target.
marker_release: release10_src
	status=0; \
	tools/marker_bench.sh -k -w $(MARKER_DIR)/release -b $(BENCH_FILE) $(RELEASE10_RTL) -- $(MARKER_RUNS) \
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
# is compared in every cycle but STATUS bit 14, which release 1.0 lacks.
LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_SEEDS   := 1 2 3 4
LOCKSTEP_CYCLES  := 300000
LOCKSTEP_BAD_RTL := $(addprefix $(LOCKSTEP_DIR)/bad_src/,$(RTL_FILES))

lockstep: release10_src
	tools/lockstep.sh -w $(LOCKSTEP_DIR)/run -c $(LOCKSTEP_CYCLES) -d WITHOUT_STALLED -r "$(RELEASE10_PREFIXED)" \
	  -e "$(RTL_FILES)" $(LOCKSTEP_SEEDS)

# The bad case is applied to a copy of this checkout's RTL. Files that come
# out the same are left alone, which spares the simulator's build. Seed 2 is
# taken: on the gated netlist seed 1's first 100,000 cycles hold only seven
# coefficient words, too few for the late coef_ready to show.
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
	tools/lockstep.sh -w $(LOCKSTEP_DIR)/bad -c 300000 -d WITHOUT_STALLED -r "$(RELEASE10_PREFIXED)" \
	  -e "$(LOCKSTEP_BAD_RTL)" 2 \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep on the bad case: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	grep -q '^MISMATCH .*: coef_ready ' $(LOCKSTEP_DIR)/bad/seed2.log
	grep -q '^lockstep: FAIL, [1-9][0-9]* mismatches' $(LOCKSTEP_DIR)/bad/seed2.log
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

# Stall runs
STALL_RUNS  := '+test=stall_edges +seed=31' '+test=stall_ends +seed=32' \
	'+test=stall_resets +seed=33 +reg_period_ns=50.3 +verilator+rand+reset+2' \
	'+test=stall_workload +seed=34 +reg_period_ns=49.7'
STALL_TESTS := stall_edges stall_ends stall_resets stall_workload
STALL_DIR   := $(BUILD)/stall
RELEASED_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(\"'%s'\" % run for run in \
	json.load(open('design.json'))['bench']['plusargs'] if 'marker_' not in run and 'stall_' not in run))") \
	'+test=resets +seed=11 +reg_period_ns=49.8 +reg_phase_ns=3.9' \
	'+test=backpressure +seed=12 +geometry_bottom=04567 +geometry_top=03210 +reg_phase_ns=31.1'

stall_runs: $(ECO3_STAMP)
	tools/marker_bench.sh -w $(STALL_DIR)/head -b $(BENCH_FILE) $(ECO3_RTL) -- $(STALL_RUNS)
	MARKER_DESIGN=design_90mhz.json tools/marker_bench.sh -w $(STALL_DIR)/head_90mhz -b $(BENCH_FILE) \
	  $(ECO3_RTL) -- $(STALL_RUNS)

# On release 2.1's RTL bit 14 reads 0. The released runs that never stall the
# output pass there, the backpressure runs and every stall run fail, and every
# failure is on STALLED. The reset runs fail too, only on the accesses that
# meet the core's reset entry, which release 2.1 carries out a second time
# after the reset, and on those that meet its exit, which release 2.1 carries
# out two edges late. A build that breaks or a run without a verdict fails
# this target.
stall_release: release21_src
	status=0; \
	tools/marker_bench.sh -k -w $(STALL_DIR)/release -b $(BENCH_FILE) $(RELEASE21_RTL) \
	  -- $(RELEASED_RUNS) $(STALL_RUNS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "runs on release 2.1: exit $$status, expected 1 (runs failing)"; exit 1; fi
	for log in $(STALL_DIR)/release/test=*.log; do \
	  case $$(basename $$log) in \
	    test=backpressure,* | test=stall_*) \
	      if grep -q '^BENCH PASS' $$log; then echo "$$log passed on release 2.1"; exit 1; fi; \
	      grep -q '^BENCH FAIL cycle .*STALLED' $$log || { echo "$$log: no miss on STALLED"; exit 1; }; \
	      if grep '^BENCH FAIL cycle' $$log | grep -v 'STALLED'; then \
	        echo "$$log: failures above are not on STALLED"; exit 1; fi ;; \
	    test=resets,*) \
	      if grep -q '^BENCH PASS' $$log; then echo "$$log passed on release 2.1"; exit 1; fi; \
	      grep -q '^BENCH FAIL cycle .* into reset ' $$log || { echo "$$log: no miss at the reset entry"; exit 1; }; \
	      if grep '^BENCH FAIL cycle' $$log | grep -v -e ' into reset ' -e 'taken outside a frame while HOLD was 1' \
	        -e ' with its third clk edge at E'; then \
	        echo "$$log: failures above are not at the reset entry"; exit 1; fi ;; \
	    *) grep -q '^BENCH PASS' $$log || { echo "$$log failed on release 2.1"; exit 1; } ;; \
	  esac; \
	done
	test $$(ls $(STALL_DIR)/release/test=stall_*.log | wc -l) -eq $(words $(STALL_TESTS))
	test $$(ls $(STALL_DIR)/release/test=backpressure,*.log | wc -l) -eq 2
	test $$(ls $(STALL_DIR)/release/test=resets,*.log | wc -l) -eq 2
	@echo "stall runs and backpressure runs fail on release 2.1, only on STALLED, and the reset runs only at the reset entry and exit, as expected"

# Lockstep against release 2.2
# Release 2.2's RTL, with its module names prefixed, and the RTL of this
# checkout on the same random stimulus with backpressure, resets, malformed
# input and register traffic, MARKER and STATUS clears at random. Every output
# is compared in every cycle, reg_rdata[14] included.
LOCKSTEP22_DIR   := $(BUILD)/lockstep22
LOCKSTEP22_SEEDS := 1 2 3
LOCKSTEP22_BAD   := $(addprefix $(LOCKSTEP22_DIR)/bad_src/,$(RTL_FILES))

lockstep22: release22_src
	tools/lockstep.sh -w $(LOCKSTEP22_DIR)/run -c 300000 -d MARKER_TRAFFIC -r "$(RELEASE22_PREFIXED)" \
	  -e "$(RTL_FILES)" $(LOCKSTEP22_SEEDS)

# The bad case shows STALLED in bit 15 as well, applied to a copy of this
# checkout's RTL
lockstep22_bad: release22_src
	rm -rf $(LOCKSTEP22_DIR)/bad_new
	mkdir -p $(LOCKSTEP22_DIR)/bad_new $(LOCKSTEP22_DIR)/bad_src/rtl
	cp -r rtl $(LOCKSTEP22_DIR)/bad_new/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(LOCKSTEP22_DIR)/bad_new \
	  -i $(CURDIR)/tests/cases/lockstep_stall_leak.patch
	for file in $(LOCKSTEP22_DIR)/bad_new/rtl/*.sv; do \
	  target=$(LOCKSTEP22_DIR)/bad_src/rtl/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	status=0; \
	tools/lockstep.sh -w $(LOCKSTEP22_DIR)/bad -c 300000 -d MARKER_TRAFFIC -r "$(RELEASE22_PREFIXED)" \
	  -e "$(LOCKSTEP22_BAD)" 1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep on the bad case: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	grep -q '^MISMATCH .*: reg_rdata ' $(LOCKSTEP22_DIR)/bad/seed1.log
	grep -q '^lockstep: FAIL, [1-9][0-9]* mismatches' $(LOCKSTEP22_DIR)/bad/seed1.log
	@echo "lockstep fails on the bad case as expected"

# Release 3.0's sources
# Taken from release 3.0's commit by git at build time, like those of the
# releases above, with their module names prefixed
RELEASE_3_0        := 0fd9af0
RELEASE30_DIR      := $(BUILD)/release_3.0
RELEASE30_FILES    := $(shell git show $(RELEASE_3_0):design.json 2>/dev/null \
	| $(PYTHON) -c "import json,sys; print(' '.join(json.load(sys.stdin)['files']))" 2>/dev/null)
RELEASE30_RTL       = $(addprefix $(RELEASE30_DIR)/,$(RELEASE30_FILES))
RELEASE30_PREFIXED  = $(addprefix $(RELEASE30_DIR)/prefixed/release_,$(notdir $(RELEASE30_FILES)))

release30_src:
	@git cat-file -e $(RELEASE_3_0)^{commit} 2>/dev/null \
	  || { echo "release 3.0's commit $(RELEASE_3_0) is not in this checkout's history, which the lockstep run and" \
	       "the proof against release 3.0 need; fetch the whole history (git fetch --unshallow)"; exit 1; }
	mkdir -p $(RELEASE30_DIR)/rtl
	for file in $(RELEASE30_FILES); do \
	  git show $(RELEASE_3_0):$$file > $(RELEASE30_DIR)/$$file.$$$$; \
	  cmp -s $(RELEASE30_DIR)/$$file.$$$$ $(RELEASE30_DIR)/$$file && rm $(RELEASE30_DIR)/$$file.$$$$ \
	    || mv $(RELEASE30_DIR)/$$file.$$$$ $(RELEASE30_DIR)/$$file; \
	done
	$(PYTHON) scripts/prefix_modules.py --prefix release_ --out $(RELEASE30_DIR)/prefixed $(RELEASE30_RTL)

# Lockstep against release 3.0
# Release 3.0's RTL and the RTL of this checkout on the stimulus of the run
# against release 2.2, with pix_sof inside rows as well. Every output is
# compared in every cycle.
LOCKSTEP30_DIR    := $(BUILD)/lockstep30
LOCKSTEP30_SEEDS  := 1 2 3
LOCKSTEP30_CYCLES := 400000
LOCKSTEP30_BAD    := $(addprefix $(LOCKSTEP30_DIR)/bad_src/,$(RTL_FILES))

lockstep30: release30_src
	tools/lockstep.sh -w $(LOCKSTEP30_DIR)/run -c $(LOCKSTEP30_CYCLES) -d MARKER_TRAFFIC -d MID_ROW_SOF \
	  -r "$(RELEASE30_PREFIXED)" -e "$(RTL_FILES)" $(LOCKSTEP30_SEEDS)

# The bad case holds bit 4 of the word in the reorder's read address at 1,
# applied to a copy of this checkout's RTL. A flipped chip-map bit is not
# taken here, because two columns then share a chip and the reorder's bank
# assertion stops the simulation before a verdict.
lockstep30_bad: release30_src
	rm -rf $(LOCKSTEP30_DIR)/bad_new
	mkdir -p $(LOCKSTEP30_DIR)/bad_new $(LOCKSTEP30_DIR)/bad_src/rtl
	cp -r rtl $(LOCKSTEP30_DIR)/bad_new/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(LOCKSTEP30_DIR)/bad_new \
	  -i $(CURDIR)/tests/cases/lockstep_read_address_bit.patch
	for file in $(LOCKSTEP30_DIR)/bad_new/rtl/*.sv; do \
	  target=$(LOCKSTEP30_DIR)/bad_src/rtl/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	status=0; \
	tools/lockstep.sh -w $(LOCKSTEP30_DIR)/bad -c $(LOCKSTEP30_CYCLES) -d MARKER_TRAFFIC -d MID_ROW_SOF \
	  -r "$(RELEASE30_PREFIXED)" -e "$(LOCKSTEP30_BAD)" 1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep on the bad case: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	grep -q '^MISMATCH .*: out_data ' $(LOCKSTEP30_DIR)/bad/seed1.log
	grep -q '^lockstep: FAIL, [1-9][0-9]* mismatches' $(LOCKSTEP30_DIR)/bad/seed1.log
	@echo "lockstep fails on the bad case as expected"

# Lockstep of release 3.0 against release 3.3
# Release 3.0's RTL and release 3.3's (this checkout's with eco/rtl.patch) on
# the stimulus of the run against release 3.0, with every rst_n pulse given
# between register accesses. Every output is compared in every cycle.
LOCKSTEP33_DIR  := $(BUILD)/lockstep33
LOCKSTEP33_LOGS := $(foreach seed,$(LOCKSTEP30_SEEDS),$(LOCKSTEP33_DIR)/bad/seed$(seed).log)

lockstep33: release30_src $(ECO3_STAMP)
	tools/lockstep.sh -w $(LOCKSTEP33_DIR)/run -c $(LOCKSTEP30_CYCLES) -d MARKER_TRAFFIC -d MID_ROW_SOF \
	  -d RESETS_BETWEEN_ACCESSES -r "$(RELEASE30_PREFIXED)" -e "$(ECO3_RTL)" $(LOCKSTEP30_SEEDS)

# The same pair with rst_n pulses at any time must fail in every seed, and
# only on reg_ack and reg_rdata within 150 clk cycles of an rst_n fall. The
# bound takes a pulse of up to 66 cycles, the core's reset synchronizer and
# the acknowledge's way back to the port with about 50 cycles to spare (the
# runs show at most 76).
lockstep33_bad: release30_src $(ECO3_STAMP)
	rm -f $(LOCKSTEP33_LOGS)
	status=0; \
	tools/lockstep.sh -w $(LOCKSTEP33_DIR)/bad -c $(LOCKSTEP30_CYCLES) -d MARKER_TRAFFIC -d MID_ROW_SOF \
	  -r "$(RELEASE30_PREFIXED)" -e "$(ECO3_RTL)" $(LOCKSTEP30_SEEDS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep with resets at any time: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	$(PYTHON) scripts/reset_mismatches.py --signals reg_ack,reg_rdata --bound 150 $(LOCKSTEP33_LOGS)
	@echo "lockstep fails only after rst_n pulses that meet an access, as expected"

# Proof against release 3.0
# Release 3.0's RTL and the RTL of this checkout, read alike by Yosys and cut
# at every register and at the pins of the kit cells and the memory macros,
# are proved equal at every output, at the data and clock of every register
# and at every pin (tests/proofs/release30_equivalence.ys). The equivalence
# checker of the synthesis flow takes only a netlist as the design under test,
# so the two RTLs are compared with Yosys. A time-out or a run without a
# verdict fails.
RTL_EQUIVALENCE30_DIR   := $(BUILD)/rtl_equivalence30
RTL_EQUIVALENCE30_LIMIT := 600
RTL_EQUIVALENCE30_BAD   := $(addprefix $(RTL_EQUIVALENCE30_DIR)/bad_src/,$(RTL_FILES))

rtl_equivalence30: release30_src $(SRAM_LIB)
	tests/proofs/release_equivalence.sh -w $(RTL_EQUIVALENCE30_DIR)/run -t $(RTL_EQUIVALENCE30_LIMIT) \
	  -l "$(SLOW_LIB) $(SRAM_LIB)" -r "$(RELEASE30_PREFIXED)" -e "$(RTL_FILES)" tests/proofs/release30_equivalence.ys

# The bad case flips bit 0 of chip column 2 in the reorder's row-end map
# update, so the proof must leave exactly bit 0 of the data of map_chip[0][2]
# and map_chip[1][2] unproven.
rtl_equivalence30_bad: release30_src $(SRAM_LIB)
	rm -rf $(RTL_EQUIVALENCE30_DIR)/bad_src
	mkdir -p $(RTL_EQUIVALENCE30_DIR)/bad_src
	cp -r rtl $(RTL_EQUIVALENCE30_DIR)/bad_src/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(RTL_EQUIVALENCE30_DIR)/bad_src \
	  -i $(CURDIR)/tests/cases/rtl_equivalence_chip_map_bit.patch
	status=0; \
	tests/proofs/release_equivalence.sh -w $(RTL_EQUIVALENCE30_DIR)/bad -t $(RTL_EQUIVALENCE30_LIMIT) \
	  -l "$(SLOW_LIB) $(SRAM_LIB)" -r "$(RELEASE30_PREFIXED)" -e "$(RTL_EQUIVALENCE30_BAD)" \
	  tests/proofs/release30_equivalence.ys || status=$$?; \
	if [ $$status -ne 1 ]; then echo "proof on the bad case: exit $$status, expected 1 (unproven pairs)"; exit 1; fi
	grep 'Unproven $$equiv' $(RTL_EQUIVALENCE30_DIR)/bad/release30_equivalence.log | sed 's/.*: //' | sort \
	  > $(RTL_EQUIVALENCE30_DIR)/bad/unproven.txt
	printf '%s\n' '\u_reorder.map_chip[0][2].d_gold [0] \u_reorder.map_chip[0][2].d_gate [0]' \
	  '\u_reorder.map_chip[1][2].d_gold [0] \u_reorder.map_chip[1][2].d_gate [0]' \
	  | diff - $(RTL_EQUIVALENCE30_DIR)/bad/unproven.txt \
	  || { echo "the unproven pairs are not exactly bit 0 of map_chip[0][2] and map_chip[1][2]"; exit 1; }
	@echo "proof fails on the bad case as expected"

# Stall model tests
# The model's stall cases, and without stalls the same words and status as
# release 2.1's model on every case
model_stall_test: release21_src
	PCC_RELEASE_MODEL=$(RELEASE21_MODEL) $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_stall.py

# A copy in which the clear wins over a set in its cycle must fail exactly the
# tests below.
MODEL_STALL_BAD_DIR := $(BUILD)/model_stall_bad
MODEL_STALL_BAD_MISSES := \
	"tests/test_model_stall.py::test_reads[clear_meets_set]" \
	"tests/test_model_stall.py::test_status_word"

model_stall_bad: release21_src
	rm -rf $(MODEL_STALL_BAD_DIR)
	mkdir -p $(MODEL_STALL_BAD_DIR)/model
	cp model/pcc_model.py $(MODEL_STALL_BAD_DIR)/model/
	patch --batch --no-backup-if-mismatch -p1 -d $(MODEL_STALL_BAD_DIR) -i $(CURDIR)/tests/cases/stall_clear_wins.patch
	status=0; PCC_MODEL=$(MODEL_STALL_BAD_DIR)/model/pcc_model.py PCC_RELEASE_MODEL=$(RELEASE21_MODEL) \
	  $(PYTHON) -m pytest -q -rf -p no:cacheprovider tests/test_model_stall.py > $(MODEL_STALL_BAD_DIR)/pytest.log \
	  || status=$$?; \
	sed -n 's/^FAILED //p' $(MODEL_STALL_BAD_DIR)/pytest.log | sed 's/ - .*//' | sort > $(MODEL_STALL_BAD_DIR)/failed.txt; \
	cat $(MODEL_STALL_BAD_DIR)/failed.txt; \
	printf '%s\n' $(MODEL_STALL_BAD_MISSES) | sort | diff - $(MODEL_STALL_BAD_DIR)/failed.txt \
	  || { echo "the broken model did not fail exactly the expected tests"; exit 1; }; \
	test $$status -eq 1 || { echo "pytest ended with status $$status, not 1"; exit 1; }
	@echo "broken model rejected as expected"

# Clock gates for power
# The testbench runs with tests/gate_checks.sv bound into the units, whose
# assertions hold each new gate open in exactly the cycles that load the
# registers behind it. Every entry behind a gate must load in these runs.
GATE_CHECK_DIR  := $(BUILD)/gate_checks
GATE_CHECK_RUNS := '+test=workload +seed=1' '+test=backpressure +seed=6' \
	'+test=stall_workload +seed=34 +reg_period_ns=49.7'
GATE_CHECK_BAD_RTL := $(addprefix $(GATE_CHECK_DIR)/bad_src/,$(RTL_FILES))

.PHONY: gate_checks gate_checks_bad

gate_checks: $(ECO3_STAMP)
	tools/marker_bench.sh -a -w $(GATE_CHECK_DIR)/head -b $(BENCH_FILE) $(ECO3_RTL) tests/gate_checks.sv \
	  -- $(GATE_CHECK_RUNS)
	cat $(GATE_CHECK_DIR)/head/*.log | $(PYTHON) -c "import re, sys; \
	  loads = {}; \
	  [loads.__setitem__(m.group(1), loads.get(m.group(1), 0) + int(m.group(2))) \
	   for line in sys.stdin for m in re.finditer(r'(\w+ queue entry \d+) loaded (\d+) times', line)]; \
	  print(loads); \
	  sys.exit(0 if len(loads) == 10 and min(loads.values()) > 0 else 'an entry behind a gate never loaded')"

# The bad case leaves the shift out of an output queue entry's gate enable
gate_checks_bad: $(ECO3_STAMP)
	rm -rf $(GATE_CHECK_DIR)/bad_new
	mkdir -p $(GATE_CHECK_DIR)/bad_new $(GATE_CHECK_DIR)/bad_src/rtl
	cp -r $(ECO3_SRC)/rtl $(GATE_CHECK_DIR)/bad_new/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GATE_CHECK_DIR)/bad_new \
	  -i $(CURDIR)/tests/cases/gate_enable_no_shift.patch
	for file in $(GATE_CHECK_DIR)/bad_new/rtl/*.sv; do \
	  target=$(GATE_CHECK_DIR)/bad_src/rtl/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	status=0; \
	tools/marker_bench.sh -a -w $(GATE_CHECK_DIR)/bad -b $(BENCH_FILE) $(GATE_CHECK_BAD_RTL) tests/gate_checks.sv \
	  -- '+test=backpressure +seed=6' || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gate checks on the bad case: exit $$status, expected 1"; exit 1; fi
	grep -q 'output queue entry [1-6]: load 1 with its clock gate enable at 0' $(GATE_CHECK_DIR)/bad/*.log
	@echo "gate checks fail on the bad case as expected"

# Mutant proofs
# Proofs that mutants 5, 17, 28 and 103 of the sign-off's draw show at no
# output (run mutants-1). tests/proofs/run_proof.sh builds each proof's copies
# of rtl/ afresh and runs it in its own folder, and a time-out or an undecided
# proof fails. Both targets stay out of CI and make signoff because
# mutant17_gap takes 11 to 17 minutes (runs mutants-1 and ci-1).
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs
MUTANT_PROOFS    := mutant5_bank mutant17_bank mutant17_gap mutant17_remap mutant28_reorder mutant28_split \
	mutant103_remap
MUTANT_PROOF_CASES := mutant5_bank:mutant5_bank_early mutant17_bank:mutant17_bank_free_data \
	mutant17_gap:mutant17_gap_free_data mutant17_remap:mutant17_remap_pixel_flip \
	mutant28_reorder:mutant28_reorder_split_free mutant28_split:mutant28_split_seven_lanes \
	mutant103_remap:mutant103_remap_register

.PHONY: mutant_proofs mutant_proofs_bad

mutant_proofs:
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  tests/proofs/run_proof.sh -w $(MUTANT_PROOF_DIR)/$$proof $$proof || status=1; \
	done; \
	test $$status -eq 0 || { echo "a mutant proof did not pass"; exit 1; }
	@echo "every mutant proof passes"

# Each proof with its case from tests/cases applied (an assumption or a cycle
# taken away, a bit flipped, or the mutated register itself compared) must
# end with a counterexample or an unproven equivalence, never an error.
mutant_proofs_bad:
	test "$(sort $(MUTANT_PROOFS))" = "$(sort $(foreach pair,$(MUTANT_PROOF_CASES),$(firstword $(subst :, ,$(pair)))))"
	status=0; \
	for pair in $(MUTANT_PROOF_CASES); do \
	  proof=$${pair%%:*}; case=$${pair#*:}; result=0; \
	  tests/proofs/run_proof.sh -w $(MUTANT_PROOF_DIR)/bad/$$proof -c tests/cases/$$case.patch $$proof || result=$$?; \
	  if [ $$result -ne 1 ]; then echo "$$proof with $$case: exit $$result, expected 1 (disproved)"; status=1; fi; \
	done; \
	test $$status -eq 0 || { echo "a spoiled mutant proof did not fail as expected"; exit 1; }
	@echo "every spoiled mutant proof fails as expected"
