# Release 2.2 against release 2.1: placement digest and mask XOR
#
# Release 2.2 may change mcon, met1 to met4 and via to via3 alone. The digest
# holds release 2.1's placement, so that a later DEF can be checked without
# release 2.1's build, and the XOR names the masks that change.

ifndef ECO_SUBMAKE

ECO2_CHECK_CPUS ?= 4-6

.PHONY: eco2_digest eco2_digest_check eco2_digest_bad eco2_masks eco2_masks_bad

# Placement digest
BASE_DIGEST      := eco/base_digest.txt
BASE_DIGEST_DEF  := $(FLOW_RESULTS)/6_final.def
ECO2_DIGEST_DEF  ?= $(BASE_DIGEST_DEF)
ECO2_DIGEST_DIR  := $(ECO2_DIR)/digest
DIGEST_MOVED_DEF := $(ECO2_DIGEST_DIR)/moved_cell.def

# Rewrites the committed digest, from release 2.1's routed DEF only
eco2_digest:
	taskset -c $(ECO2_CHECK_CPUS) $(PYTHON) scripts/base_digest.py write --def $(BASE_DIGEST_DEF) --release 2.1 \
	  --digest $(BASE_DIGEST)

eco2_digest_check:
	taskset -c $(ECO2_CHECK_CPUS) $(PYTHON) scripts/base_digest.py check --def $(ECO2_DIGEST_DEF) \
	  --digest $(BASE_DIGEST) $(if $(wildcard $(BASE_DIGEST_DEF)),--reference $(BASE_DIGEST_DEF))

# The check seen to fail, on release 2.1's DEF with one flop moved by a site
eco2_digest_bad: tests/cases/digest_moved_cell.sed
	mkdir -p $(ECO2_DIGEST_DIR)
	sed -f tests/cases/digest_moved_cell.sed $(BASE_DIGEST_DEF) > $(DIGEST_MOVED_DEF)
	test "$$(diff $(BASE_DIGEST_DEF) $(DIGEST_MOVED_DEF) | grep -c '^>')" -eq 1 \
	  || { echo "tests/cases/digest_moved_cell.sed must change exactly one line of $(BASE_DIGEST_DEF)"; exit 1; }
	status=0; taskset -c $(ECO2_CHECK_CPUS) $(PYTHON) scripts/base_digest.py check --def $(DIGEST_MOVED_DEF) \
	  --digest $(BASE_DIGEST) --reference $(BASE_DIGEST_DEF) > $(ECO2_DIGEST_DIR)/moved_cell.log || status=$$?; \
	cat $(ECO2_DIGEST_DIR)/moved_cell.log; \
	test $$status -eq 1 || { echo "digest check on the moved cell: exit $$status, expected 1"; exit 1; }
	grep -q '^DIFF group y=658240: ' $(ECO2_DIGEST_DIR)/moved_cell.log
	grep -qF 'DIFF instance u_core_reset.first$$_DFF_P_: ' $(ECO2_DIGEST_DIR)/moved_cell.log

# Mask XOR
# Release 2.2's GDS is not built yet. Until it is, ECO2_NEW_GDS can name
# release 2.1's own GDS, which must pass with no layer changed.
ECO2_BASE_GDS  ?= $(FLOW_RESULTS)/6_final.gds
ECO2_NEW_GDS   ?= $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/eco2/6_final.gds
ECO2_MASKS_DIR := $(ECO2_DIR)/masks
KIT_LAYERS     := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
MASK_XOR        = taskset -c $(ECO2_CHECK_CPUS) $(PYTHON_EXE) scripts/mask_xor.py --top $(TOP) \
	--layer-properties $(KIT_LAYERS)

eco2_masks:
	mkdir -p $(ECO2_MASKS_DIR)
	$(MASK_XOR) --report $(ECO2_MASKS_DIR)/masks.rpt $(ECO2_BASE_GDS) $(ECO2_NEW_GDS)

# The XOR seen to fail, on release 2.1's GDS with the same flop moved by a site
eco2_masks_bad: tests/cases/gds_moved_cell.py
	mkdir -p $(ECO2_MASKS_DIR)/bad
	taskset -c $(ECO2_CHECK_CPUS) $(PYTHON_EXE) tests/cases/gds_moved_cell.py $(ECO2_BASE_GDS) \
	  $(ECO2_MASKS_DIR)/bad/moved_cell.gds --top $(TOP) --cell sky130_fd_sc_hd__sdfxtp_1 --at 351.9 658.24 --shift 0.46
	status=0; $(MASK_XOR) --report $(ECO2_MASKS_DIR)/bad/masks.rpt $(ECO2_BASE_GDS) $(ECO2_MASKS_DIR)/bad/moved_cell.gds \
	  > $(ECO2_MASKS_DIR)/bad/masks.log || status=$$?; \
	cat $(ECO2_MASKS_DIR)/bad/masks.log; \
	test $$status -eq 1 || { echo "mask XOR on the moved cell: exit $$status, expected 1"; exit 1; }
	grep -q '^FAIL base layer 66/20 poly.drawing differs' $(ECO2_MASKS_DIR)/bad/masks.log
	grep -q '^FAIL base layer 65/20 diff.drawing differs' $(ECO2_MASKS_DIR)/bad/masks.log

endif
