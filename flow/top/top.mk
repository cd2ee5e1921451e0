# hmg_top flow targets

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO := $(abspath $(TOP_DIR)/../..)
TOP_BUILD := $(TOP_REPO)/build/top
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/hmg_top/base
TOP_NETLIST := $(TOP_BUILD)/synth/hmg_top.v
TOP_SDC ?= $(TOP_REPO)/constraints/hmg_top_short_range.sdc
TOP_LONG_SDC ?= $(TOP_REPO)/constraints/hmg_top_long_range.sdc

# Top RTL without the tile, which the top reads as a hardened cell
TOP_TILE_MODULES := hmg_tile hmg_ingress hmg_hist_unit hmg_cluster_extract hmg_tile_merge hmg_tile_ctrl hmg_sram_2p256x16
TOP_RTL := $(TOP_REPO)/rtl/hmg_pkg.sv \
  $(filter-out $(TOP_REPO)/rtl/hmg_pkg.sv $(patsubst %,$(TOP_REPO)/rtl/%.sv,$(TOP_TILE_MODULES)),$(wildcard $(TOP_REPO)/rtl/*.sv))

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_ABSTRACT := $(TOP_REPO)/build/tile/abstract
TOP_SYNTH_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_ABSTRACT)/hmg_tile_slow.lib \
  $(TOP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_SYNTH_LEFS := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TOP_ABSTRACT)/hmg_tile.lef $(TOP_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Run the layout flow with the team's place-and-route executable
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk \
  OPENROAD_EXE=$(PNR_EXE) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: synth-top floorplan-top place-top top-reports top-picture cut-tracks check-floorplan top-tool-hooks

top-tool-hooks:
	@test -n "$(PNR_EXE)" || { echo "top: PNR_EXE is not set, include tools/tools.mk first"; exit 1; }
	@$(if $(value synth_netlist),true,echo "top: synth_netlist is not defined, include tools/tools.mk first"; exit 1)
	@test -f $(TOP_SDC) || { echo "top: missing $(TOP_SDC)"; exit 1; }

synth-top: $(TOP_NETLIST)

# Keep the module boundaries, so that the placement regions find every cell by its module
$(TOP_NETLIST): export SYNTH_KEEP_HIERARCHY = hmg_frame_decoder hmg_bcast_pipe hmg_list_fifo hmg_top_merge \
  hmg_peak_picker hmg_frame_buffer hmg_readout

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) | top-tool-hooks
	mkdir -p $(dir $@)
	$(call synth_netlist,hmg_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),$@)

# Inline the path of the common constraints, which the copy would lose
floorplan-top: $(TOP_NETLIST) | top-tool-hooks
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	sed 's|^source \[file join \[file dirname \[info script\]\] \(.*\)\]|source $(dir $(TOP_SDC))\1|' $(TOP_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

place-top: floorplan-top
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call top_report,short_range,$(TOP_SDC),TOP_DEF=$(TOP_BUILD)/hmg_top_placed.def)
	$(call top_report,long_range,$(TOP_LONG_SDC),)

# Write the placed DEF and the slack of one functional mode
top_report = mkdir -p $(TOP_BUILD)/reports && $(3) TOP_ODB=$(TOP_RESULTS)/3_3_place_gp.odb TOP_MODE=$(1) \
  TOP_MODE_SDC=$(2) TOP_REPORT=$(TOP_BUILD)/reports/place_$(1).rpt TOP_LIBS="$(TOP_SYNTH_LIBS)" \
  PLATFORM_DIR=$(TOP_PLATFORM) $(PNR_EXE) -threads 4 -exit $(TOP_DIR)/report_place.tcl

top-reports: | top-tool-hooks
	$(call top_report,short_range,$(TOP_SDC),TOP_DEF=$(TOP_BUILD)/hmg_top_placed.def)
	$(call top_report,long_range,$(TOP_LONG_SDC),)

top-picture:
	mkdir -p $(TOP_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_BUILD)/hmg_top_placed.def TOP_LEFS="$(TOP_SYNTH_LEFS)" \
	  TOP_PICTURE=$(TOP_BUILD)/pictures/hmg_top_placed.png openroad -threads 4 -exit $(TOP_DIR)/picture.tcl

cut-tracks:
	python3 $(TOP_REPO)/scripts/cut_tracks.py $(TOP_BUILD)/hmg_top_placed.def $(TOP_SYNTH_LEFS) | tee $(TOP_BUILD)/reports/cut_tracks.txt

# Hold the placed top and tile to the floorplan and scan targets
check-floorplan:
	python3 $(TOP_REPO)/scripts/check_floorplan.py --top-def $(TOP_BUILD)/hmg_top_placed.def \
	  --tile-def $(TOP_REPO)/build/tile/global_place.def $(foreach lef,$(TOP_SYNTH_LEFS),--lef $(lef)) \
	  --lef $(TOP_SRAM)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	  --top-config $(TOP_DIR)/config.mk --tile-config $(TOP_REPO)/flow/tile/config.mk
