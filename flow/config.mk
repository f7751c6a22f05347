# Layout settings for marabou_pcc on sky130hd, by stage

export DESIGN_NAME     = marabou_pcc
export DESIGN_NICKNAME = marabou_pcc
export PLATFORM        = sky130hd

BLOCK_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BLOCK_ROOT

# Inputs
export SYNTH_NETLIST_FILES = $(BLOCK_ROOT)/build/synth/marabou_pcc.v
export SDC_FILE            = $(BLOCK_ROOT)/constraints/func.sdc

SRAM          = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB      = $(BLOCK_ROOT)/build/kit/$(SRAM)_TT_1p8V_25C.lib
CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(BLOCK_ROOT)/build/kit/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners
# The SRAM has a typical view only, so it stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# Approved cells only, in every step
export DONT_USE_CELLS += $(shell cat $(BLOCK_ROOT)/build/cells/dont_use.txt 2>/dev/null)
export TAP_CELL_NAME  = sky130_fd_sc_hd__tapvpwrvgnd_1
export FILL_CELLS     = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export TIEHI_CELL_AND_PORT = sky130_fd_sc_hd__conb_1 HI
export TIELO_CELL_AND_PORT = sky130_fd_sc_hd__conb_1 LO

# Floorplan
# Five SRAM columns of 397.5 um and six channels across, two rows of 479.78 um
# with 5.5 um strips to the core edge, and a logic band of 182.6 um up the
# middle: 48.6% utilization of the core that the macros leave, from the first
# routed layout's cell area (runs outline-1 and outline-2).
export DIE_AREA  = 0 0 2239.28 1164.16
export CORE_AREA = 4.6 5.44 2234.68 1158.72
export OUTLINE_FROZEN = 1

# Channels are sized so that their nets take at most this share of the met2
# and met4 tracks that the router keeps. The adjustment is the platform's
# global-route setting, repeated here for the channel sizing.
export CHANNEL_TRACK_SHARE      = 0.8
export ROUTING_LAYER_ADJUSTMENT = 0.2
export UTILIZATION_TARGET = 48
# Standard-cell area of the first routed layout (run route-1), which fixed the
# outline at RTL freeze
export FREEZE_CELL_AREA   = 322902
# Release 1.1's 323,582 um2 of standard cells plus 5%, 51.1% of the core the
# macros leave, for every cell but the spares
export CELL_AREA_BUDGET   = 339800
# 36 spare groups of 171 um2, and the whole at 52.0% of the core the macros leave
export SPARE_AREA_BUDGET  = 6200
export TOTAL_CELL_AREA_BUDGET = 346000

export FOOTPRINT_TCL       = $(BLOCK_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(BLOCK_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(BLOCK_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_ROOT)/flow/scan_replace.tcl

# The macros keep only the row halo of the tap step. The macro step still
# covers the channels with soft blockages, which keep band logic out of them.
export MACRO_PLACE_HALO = 1.38 1.38

# Signals on met1 to met4, supply on met4 and met5
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1

# Spare cells go onto free sites once the logic has a place, and the scan
# chains are then stitched by location, spare flops included.
export POST_GLOBAL_PLACE_TCL = $(BLOCK_ROOT)/flow/post_global_place.tcl

# Clock tree, repair, routing and GDS
include $(BLOCK_ROOT)/flow/backend.mk
