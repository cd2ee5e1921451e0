# Equivalence of the placed tile

EQCHECK ?= eqcheck
EQ := $(BUILD)/eq
EQ_TILE := $(EQ)/tile
EQ_BROKEN := $(EQ)/tile_broken
EQ_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
EQ_WALL_S := 1200

.PHONY: eq-tile eq-tile-selftest

# Write the reference from the RTL without the scan outputs, which only stitching drives
$(EQ)/reference/ref.v: $(TILE_SOURCES) tools/eq.mk
	@mkdir -p $(dir $@)
	@echo "eq: reference of hmg_tile from the RTL"
	$(GATESYN) ref --top hmg_tile --threads 4 $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ)/reference/ref.findings -o $@ $(TILE_SOURCES) > $(EQ)/reference/ref.log 2>&1
	@grep -v "^\(wire\|memory\|module\|file\) " $(EQ)/reference/ref.findings || true

# Write the netlist after global placement, then a copy without the scan outputs
$(EQ)/global_place.v: $(TILE)/global_place.odb scripts/write_netlist.tcl
	@mkdir -p $(EQ)
	@echo "eq: netlist of $<"
	LAYOUT_ODB=$(abspath $<) LAYOUT_NETLIST=$(abspath $@) $(PNR_BATCH) scripts/write_netlist.tcl > $(EQ)/global_place.log 2>&1

$(EQ)/global_place_no_scan_out.v: $(EQ)/global_place.v scripts/drop_ports.py
	$(PYTHON) scripts/drop_ports.py $< $@ --top hmg_tile --port scan_out

# Write the job of one folder, with scan shift held off
define eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'hmg_tile'" \
	  "verilog_design2_top: 'hmg_tile'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Run the job in the real folder, because the checker refuses a path through a link
define eq_run
	cd "$$(realpath $(1))" || exit 1; \
	$(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep "Verdict:" run.log | sed 's/.*Verdict: /eq: /' | cut -c1-400 || true
endef

# Prove the placed netlist equal to the RTL, where only exit 0 passes
eq-tile: $(EQ)/reference/ref.v $(EQ)/global_place_no_scan_out.v
	@rm -rf $(EQ_TILE) && mkdir -p $(EQ_TILE)/in
	@cp $(EQ)/reference/ref.v $(EQ)/reference/ref.v.boxes $(EQ_TILE)/in/
	@cp $(EQ)/global_place_no_scan_out.v $(EQ_TILE)/in/net.v
	@$(call eq_job,$(EQ_TILE))
	@echo "eq: checking hmg_tile after global placement against the RTL"
	@status=0; $(call eq_run,$(EQ_TILE)); \
	if [ $$status -eq 0 ]; then echo "eq-tile: PASS"; else echo "eq-tile: FAIL (exit $$status, see $(EQ_TILE)/run.log)"; exit 1; fi

# Change one gate of a copy, which only exit 1 (not equivalent) passes
eq-tile-selftest: $(EQ)/reference/ref.v $(EQ)/global_place_no_scan_out.v
	@rm -rf $(EQ_BROKEN) && mkdir -p $(EQ_BROKEN)/in
	@cp $(EQ)/reference/ref.v $(EQ)/reference/ref.v.boxes $(EQ_BROKEN)/in/
	@sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(EQ)/global_place_no_scan_out.v > $(EQ_BROKEN)/in/net.v
	@changed=$$(diff $(EQ)/global_place_no_scan_out.v $(EQ_BROKEN)/in/net.v | grep -c "^>" || true); \
	if [ "$$changed" != 1 ]; then echo "eq-tile-selftest: FAIL (changed $$changed lines, not one gate)"; exit 1; fi
	@{ diff $(EQ)/global_place_no_scan_out.v $(EQ_BROKEN)/in/net.v || true; } | sed -n 's/^> */eq: broken copy has /p'
	@$(call eq_job,$(EQ_BROKEN))
	@echo "eq: checking the broken copy, which must be found not equivalent"
	@status=0; $(call eq_run,$(EQ_BROKEN)); \
	if [ $$status -eq 1 ]; then echo "eq-tile-selftest: PASS"; else echo "eq-tile-selftest: FAIL (exit $$status, see $(EQ_BROKEN)/run.log)"; exit 1; fi
