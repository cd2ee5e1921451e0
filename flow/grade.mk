# Speed grade builds

# Copy release 1.2's sources and apply its patches, which the grade's top and benches read
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(ECO_PATCHES_1.2)

$(GRADE_SRC)/applied: $(GRADE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/*.sv model/*.py)
	@for patch in $(GRADE_PATCHES); do test -f $$patch || { echo "grade-sources: FAIL (missing $$patch)"; exit 1; }; done
	$(call apply_patches,$(GRADE_SRC),$(GRADE_PATCHES))
	sha256sum $(GRADE_PATCHES) > $@

$(GRADE_SRC)/rtl/%.sv $(GRADE_SRC)/tb/%.sv: $(GRADE_SRC)/applied
	@test -f $@

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied

# Near-critical and failing paths by class at the slow corner in short range, within PATHS_SLACK_MAX of failing
PATHS_SLACK_MAX ?= 0.3
RELEASE_BUILD := build
GRADE_PATHS := $(BUILD)/paths
TOP_VIEW_LIBS_slow = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(1)/hmg_tile_slow.lib \
  $(TOP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Time a tile layout: label, folder of its final.def and final.spef
define grade_tile_paths
	@mkdir -p $(GRADE_PATHS)/$(1)
	PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_TIMING_SCRIPT=$(abspath scripts/routed_timing.tcl) LAYOUT_LEFS="$(TILE_LEFS)" \
	  LAYOUT_DEF=$(abspath $(2))/final.def LAYOUT_SPEF=$(abspath $(2))/final.spef LAYOUT_LIBS="$(TILE_LIBS_slow)" \
	  LAYOUT_CAP_SCALE=$(CAP_SCALE_slow) LAYOUT_OUT=$(abspath $(GRADE_PATHS)/$(1)) LAYOUT_SDC=$(abspath $(TILE_SDC)) \
	  LAYOUT_MODE=short_range LAYOUT_CORNER=slow $(PNR_BATCH) -threads 4 scripts/failing_paths.tcl > $(GRADE_PATHS)/$(1).txt 2>&1
	$(PYTHON) scripts/path_classes.py $(GRADE_PATHS)/$(1).txt --label $(1) | tee $(GRADE_PATHS)/$(1)_classes.txt
endef

# Time a top layout with the tile views: label, DEF, SPEF, folder of the tile views
define grade_top_paths
	@mkdir -p $(GRADE_PATHS)/$(1)
	PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_TIMING_SCRIPT=$(abspath scripts/routed_timing.tcl) \
	  LAYOUT_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(4))/hmg_tile.lef $(TOP_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
	  LAYOUT_DEF=$(abspath $(2)) LAYOUT_SPEF=$(abspath $(3)) LAYOUT_LIBS="$(call TOP_VIEW_LIBS_slow,$(abspath $(4)))" \
	  LAYOUT_CAP_SCALE=$(CAP_SCALE_slow) LAYOUT_OUT=$(abspath $(GRADE_PATHS)/$(1)) LAYOUT_SDC=$(TOP_SDC) \
	  LAYOUT_MODE=short_range LAYOUT_CORNER=slow $(PNR_BATCH) -threads 4 scripts/failing_paths.tcl > $(GRADE_PATHS)/$(1).txt 2>&1
	$(PYTHON) scripts/path_classes.py $(GRADE_PATHS)/$(1).txt --label $(1) | tee $(GRADE_PATHS)/$(1)_classes.txt
endef

# Time the top over the tile netlists: label, top netlist, top SPEF, tile netlist, tile SPEF
define grade_flat_paths
	@mkdir -p $(GRADE_PATHS)/$(1)
	PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_TIMING_SCRIPT=$(abspath scripts/flat_timing.tcl) FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  FLAT_MODE=short_range FLAT_CORNER=slow FLAT_CAP_SCALE=$(TOP_CAP_SCALE_slow) FLAT_SDC=$(TOP_SDC) \
	  FLAT_OUT=$(abspath $(GRADE_PATHS)/$(1)) FLAT_TOP_NETLIST=$(abspath $(2)) FLAT_TOP_SPEF=$(abspath $(3)) \
	  FLAT_TILE_NETLIST=$(abspath $(4)) FLAT_TILE_SPEF=$(abspath $(5)) \
	  $(PNR_BATCH) -threads 4 scripts/failing_paths.tcl > $(GRADE_PATHS)/$(1).txt 2>&1
	$(PYTHON) scripts/path_classes.py $(GRADE_PATHS)/$(1).txt --label $(1) | tee $(GRADE_PATHS)/$(1)_classes.txt
endef

.PHONY: grade-paths-release grade-paths

# Release 1.2's tile, its top and the flat netlist, built in the default folder, timed with the grade's constraints
grade-paths-release:
	@test -f $(RELEASE_BUILD)/eco2/hmg_top_eco2.spef || { echo "$@: FAIL (build release 1.2 first: no $(RELEASE_BUILD)/eco2/hmg_top_eco2.spef)"; exit 1; }
	$(call grade_tile_paths,release_1.2_tile,$(RELEASE_BUILD)/tile)
	$(call grade_top_paths,release_1.2_top,$(RELEASE_BUILD)/eco2/hmg_top_eco2.def,$(RELEASE_BUILD)/eco2/hmg_top_eco2.spef,$(RELEASE_BUILD)/top/tile_views)
	$(call grade_flat_paths,release_1.2_flat,$(RELEASE_BUILD)/top/results/ihp-sg13g2/hmg_top/eco2/6_final.v,$(RELEASE_BUILD)/eco2/hmg_top_eco2.spef,$(RELEASE_BUILD)/tile/orfs/results/ihp-sg13g2/hmg_tile/base/6_final.v,$(RELEASE_BUILD)/tile/final.spef)

# The grade's own layouts alike
grade-paths:
	$(call grade_tile_paths,grade_tile,$(TILE))
	$(call grade_top_paths,grade_top,$(TOP_FINAL_DEF),$(TOP_SPEF),$(TOP_ABSTRACT))
	$(call grade_flat_paths,grade_flat,$(TOP_FINAL_V),$(TOP_SPEF),$(TILE_RESULTS)/6_final.v,$(TILE)/final.spef)
