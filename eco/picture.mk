# Release 2.2: pictures of the new wiring and the used spares over the routed
# layout, for the run records

ifndef ECO_SUBMAKE

ECO2_PICTURE_CPUS ?= 0-3
ECO2_PICTURE_DIR  := $(ECO2_DIR)/pictures
ECO2_PICTURE       = taskset -c $(ECO2_PICTURE_CPUS) $(PYTHON_EXE) scripts/eco2_picture.py \
	--gds $(ECO2_RESULTS)/6_final.gds --def $(ECO2_RESULTS)/6_final.def \
	--cell-lef $(CELL_LEF) --tech-lef $(TECH_LEF)
ECO2_ROUTED_NETS  := $(ECO2_RESULTS)/6_0_eco2_nets.txt $(ECO2_RESULTS)/6_0_eco2_released.txt

.PHONY: eco2_picture eco2_picture_bad

# The layout's files are taken as they are, so that no stage of the ECO runs
# again for a picture.
eco2_picture: scripts/eco2_picture.py eco/spares_used.csv
	mkdir -p $(ECO2_PICTURE_DIR)
	$(ECO2_PICTURE) $(addprefix --nets ,$(ECO2_ROUTED_NETS)) --used eco/spares_used.csv \
	  --title "Release 2.2 on release 2.1 (make eco2_picture)" --output $(ECO2_PICTURE_DIR)/release22_eco.png
	$(ECO2_PICTURE) $(addprefix --nets ,$(ECO2_ROUTED_NETS)) --used eco/spares_used.csv --window 150 590 420 680 \
	  --title "Release 2.2 on release 2.1, west end (make eco2_picture)" \
	  --output $(ECO2_PICTURE_DIR)/release22_eco_west.png

# The picture seen to refuse a net and a spare that the ECO's DEF lacks
eco2_picture_bad: tests/cases/eco2_picture_nets.txt tests/cases/eco2_picture_used.csv
	rm -rf $(ECO2_PICTURE_DIR)/bad
	mkdir -p $(ECO2_PICTURE_DIR)/bad
	status=0; $(ECO2_PICTURE) --nets tests/cases/eco2_picture_nets.txt --used eco/spares_used.csv \
	  --output $(ECO2_PICTURE_DIR)/bad/nets.png > $(ECO2_PICTURE_DIR)/bad/nets.log || status=$$?; \
	cat $(ECO2_PICTURE_DIR)/bad/nets.log; \
	test $$status -eq 1 || { echo "picture with an unknown net: exit $$status, expected 1"; exit 1; }
	test "$$(grep -c '^eco2 picture: FAIL ' $(ECO2_PICTURE_DIR)/bad/nets.log)" -eq 1
	grep -q '^eco2 picture: FAIL net eco2_stall_10 is not in ' $(ECO2_PICTURE_DIR)/bad/nets.log
	status=0; $(ECO2_PICTURE) $(addprefix --nets ,$(ECO2_ROUTED_NETS)) --used tests/cases/eco2_picture_used.csv \
	  --output $(ECO2_PICTURE_DIR)/bad/used.png > $(ECO2_PICTURE_DIR)/bad/used.log || status=$$?; \
	cat $(ECO2_PICTURE_DIR)/bad/used.log; \
	test $$status -eq 1 || { echo "picture with an unknown spare: exit $$status, expected 1"; exit 1; }
	test "$$(grep -c '^eco2 picture: FAIL ' $(ECO2_PICTURE_DIR)/bad/used.log)" -eq 1
	grep -q '^eco2 picture: FAIL used spare spare_16_2_buf_4_0 is not in ' $(ECO2_PICTURE_DIR)/bad/used.log
	test ! -e $(ECO2_PICTURE_DIR)/bad/nets.png && test ! -e $(ECO2_PICTURE_DIR)/bad/used.png
	@echo "eco2 picture refuses the unknown net and spare as expected"

endif
