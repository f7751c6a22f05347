# ECO 1 marker runs and the lockstep of release 1.0 with the ECO

ifndef ECO_SUBMAKE

.PHONY: eco_marker_runs eco_marker_release lockstep lockstep_bad

# Marker runs
# The same plusargs are given to the sign-off command's extra bench.
TB_ECO_DIR      := $(BUILD)/tb_eco
ECO_BENCH       := $(ECO_SRC)/tb/marabou_pcc_tb.sv
ECO_MARKER_RUNS := '+test=marker_aligned +seed=21' '+test=marker_reset +seed=22' '+test=marker_restart +seed=23' \
	'+test=marker_errors +seed=24' '+test=marker_clear +seed=25'
ECO_FLAG_RUNS   := marker_reset marker_restart marker_errors marker_clear

eco_marker_runs: $(ECO_STAMP)
	tools/eco_bench.sh -w $(TB_ECO_DIR)/eco -b $(ECO_BENCH) $(ECO_RTL) -- $(ECO_MARKER_RUNS)

# On release 1.0's RTL COEF_ALIGN never sets and CONTROL bit 1 reads 0, so
# every marker run must fail, and only on those two bits. A build that
# breaks, a run that ends without a verdict, or any other miss fails this
# target.
eco_marker_release: $(ECO_STAMP)
	status=0; \
	tools/eco_bench.sh -k -w $(TB_ECO_DIR)/release -b $(ECO_BENCH) $(RTL_FILES) -- $(ECO_MARKER_RUNS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "marker runs on release 1.0: exit $$status, expected 1 (runs failing)"; exit 1; fi
	for test in marker_aligned $(ECO_FLAG_RUNS); do \
	  log=$$(ls $(TB_ECO_DIR)/release/test=$$test,*.log); \
	  if grep -q '^BENCH PASS' $$log; then echo "$$test passed on release 1.0"; exit 1; fi; \
	  grep -q '^BENCH FAIL cycle' $$log || { echo "$$test: no failure reported"; exit 1; }; \
	  if grep '^BENCH FAIL cycle' $$log | grep -v -e 'COEF_ALIGN' -e 'CONTROL read'; then \
	    echo "$$test: failures above are not on COEF_ALIGN or MARKER"; exit 1; fi; \
	done
	for test in $(ECO_FLAG_RUNS); do \
	  grep -q 'COEF_ALIGN 0, expected 1' $(TB_ECO_DIR)/release/test=$$test,*.log \
	    || { echo "$$test: COEF_ALIGN was not missed"; exit 1; }; \
	done
	grep -q 'CONTROL read 00000001, expected 00000003' $(TB_ECO_DIR)/release/test=marker_aligned,*.log
	@echo "marker runs fail on release 1.0 as expected"

# Lockstep
# Release 1.0's RTL is copied with its module names prefixed, so that both
# versions stand in one simulation.
LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_SEEDS   := 1 2 3 4
LOCKSTEP_CYCLES  := 300000
LOCKSTEP_RELEASE := $(addprefix $(LOCKSTEP_DIR)/release/release_,$(notdir $(RTL_FILES)))
LOCKSTEP_BAD_RTL := $(addprefix $(LOCKSTEP_DIR)/bad_src/,$(RTL_FILES))

lockstep_release: scripts/prefix_modules.py $(RTL_FILES) FORCE
	$(PYTHON) scripts/prefix_modules.py --prefix release_ --out $(LOCKSTEP_DIR)/release $(RTL_FILES)

.PHONY: lockstep_release

lockstep: lockstep_release $(ECO_STAMP)
	tools/lockstep.sh -w $(LOCKSTEP_DIR)/run -c $(LOCKSTEP_CYCLES) -r "$(LOCKSTEP_RELEASE)" -e "$(ECO_RTL)" \
	  $(LOCKSTEP_SEEDS)

# The bad case is applied to a copy of the ECO's RTL. Files that come out the
# same are left alone, which spares the simulator's build.
lockstep_bad: lockstep_release $(ECO_STAMP)
	rm -rf $(LOCKSTEP_DIR)/bad_new
	mkdir -p $(LOCKSTEP_DIR)/bad_new $(LOCKSTEP_DIR)/bad_src/rtl
	cp -r $(ECO_SRC)/rtl $(LOCKSTEP_DIR)/bad_new/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(LOCKSTEP_DIR)/bad_new \
	  -i $(CURDIR)/tests/cases/lockstep_coef_ready_late.patch
	for file in $(LOCKSTEP_DIR)/bad_new/rtl/*.sv; do \
	  target=$(LOCKSTEP_DIR)/bad_src/rtl/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	status=0; \
	tools/lockstep.sh -w $(LOCKSTEP_DIR)/bad -c 100000 -r "$(LOCKSTEP_RELEASE)" -e "$(LOCKSTEP_BAD_RTL)" 1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep on the bad case: exit $$status, expected 1 (a mismatch)"; exit 1; fi
	grep -q '^MISMATCH .*: coef_ready ' $(LOCKSTEP_DIR)/bad/seed1.log
	grep -q '^lockstep: FAIL, [1-9][0-9]* mismatches' $(LOCKSTEP_DIR)/bad/seed1.log
	@echo "lockstep fails on the bad case as expected"

endif
