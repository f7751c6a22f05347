# ECO 1: reference model with the coefficient frame marker

ifndef ECO_SUBMAKE

ECO_MODEL     := $(ECO_SRC)/model/pcc_model.py
ECO_MODEL_BAD ?= $(ECO_DIR)/model_bad

.PHONY: eco_model_test eco_model_bad

# Released cases and marker cases on the patched model
eco_model_test: $(ECO_STAMP)
	PCC_MODEL=$(ECO_MODEL) $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_model_eco.py

# A copy that skips the check on pad words must fail exactly the three
# tests below, so the target passes only when those fail.
ECO_MODEL_BAD_MISSES := \
	"tests/test_model_eco.py::test_flag[marker_short_frame_follower-run0]" \
	"tests/test_model_eco.py::test_flag[marker_short_row_pad_marker-run0]" \
	"tests/test_model_eco.py::test_command_line"

eco_model_bad: $(ECO_STAMP)
	rm -rf $(ECO_MODEL_BAD)
	mkdir -p $(ECO_MODEL_BAD)/model
	cp $(ECO_MODEL) $(ECO_MODEL_BAD)/model/
	patch --batch --no-backup-if-mismatch -p1 -d $(ECO_MODEL_BAD) -i $(CURDIR)/tests/cases/marker_bad_pads.patch
	status=0; PCC_MODEL=$(ECO_MODEL_BAD)/model/pcc_model.py $(PYTHON) -m pytest -q -rf -p no:cacheprovider \
	  -k "pad_marker or follower or command_line" tests/test_model_eco.py > $(ECO_MODEL_BAD)/pytest.log || status=$$?; \
	sed -n 's/^FAILED //p' $(ECO_MODEL_BAD)/pytest.log | sed 's/ - .*//' | sort > $(ECO_MODEL_BAD)/failed.txt; \
	cat $(ECO_MODEL_BAD)/failed.txt; \
	printf '%s\n' $(ECO_MODEL_BAD_MISSES) | sort | diff - $(ECO_MODEL_BAD)/failed.txt \
	  || { echo "the broken model did not fail exactly the expected tests"; exit 1; }; \
	test $$status -eq 1 || { echo "pytest ended with status $$status, not 1"; exit 1; }
	@echo "broken model rejected as expected"

endif
