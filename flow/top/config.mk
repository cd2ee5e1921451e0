# hmg_top flow settings

export DESIGN_NAME = hmg_top
export DESIGN_NICKNAME = hmg_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD := $(TOP_REPO)/build/top
export WORK_HOME = $(TOP_BUILD)

# Tile abstract
TILE_ABSTRACT := $(TOP_REPO)/build/tile/abstract
export TILE_LEF = $(TILE_ABSTRACT)/hmg_tile.lef

# Frame buffer memory
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FB_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_DIR)/lef/$(FB_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(TILE_ABSTRACT)/hmg_tile_slow.lib \
                              $(SRAM_DIR)/lib/$(FB_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(TILE_ABSTRACT)/hmg_tile_fast.lib \
                              $(SRAM_DIR)/lib/$(FB_SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Synthesis
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/hmg_top.v
export SDC_FILE ?= $(TOP_REPO)/constraints/hmg_top_short_range.sdc

# Outline
export TOP_CHANNEL = 40
export TOP_PORT_STRIP = 40
export TOP_MARGIN = 20
export TOP_NOTCH_CLEARANCE = 10
export TOP_CORE_INSET = 10
export TOP_NOTCH_WIDTH = 0.35
export TOP_NOTCH_HEIGHT = 0.45
TOP_OUTLINE := $(shell python3 $(TOP_FLOW_DIR)/outline.py $(TILE_LEF))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

# Floorplan
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_MERGE_MODULES = u_merge u_fifo0 u_fifo1 u_fifo2 u_fifo3 u_dec
export TOP_READOUT_MODULES = u_fb u_rd

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export NUM_CORES = 4
export SKIP_REPORT_METRICS ?= 0
