# Floorplan check of each placed level

.PHONY: check-floorplan
check-floorplan: $(TILE)/placed.def
	python3 scripts/check_floorplan.py bfc_tile bfc_slice

# Targets that the sign-off command leaves out, on the routed levels

# clock arrival at the registers of each routed level at the slow corner
# The tile is timed without the driving cell that its mission mode puts on the
# clock port, as its timing view is, because the slice adds the tile's
# arrivals to its own arrival at the tile's clock pin. Its scan paths, which
# that mode would cut, are left out by name.
TILE_FINAL_DB ?= $(TILE_RESULTS)/6_final.odb
SLICE_FINAL_DB ?= $(SLICE_RESULTS)/6_final.odb

$(TILE)/final_clocks.rpt: $(TILE_FINAL_DB) flow/common/report_clocks.tcl
	CLOCK_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" CLOCK_SKIP_PORTS="scan_*" LAYOUT_DB=$(TILE_FINAL_DB) \
	LAYOUT_SDC=$(TILE_SDC) LAYOUT_SPEF=$(wildcard $(TILE)/final_slow.spef) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SHELL) flow/common/report_clocks.tcl > $@

$(SLICE)/final_clocks.rpt: $(SLICE_FINAL_DB) flow/common/report_clocks.tcl
	CLOCK_LIBS="$(SLICE_SLOW_LIBS) $(TILE_VIEWS)/bfc_tile_ss.lib views/thermal_sensor_ss.lib" CLOCK_BLOCKS=bfc_tile \
	CLOCK_SKIP_PORTS="scan_*" LAYOUT_DB=$(SLICE_FINAL_DB) LAYOUT_SDC="constraints/bfc_slice_func.sdc $(SLICE_SDC)" \
	LAYOUT_SPEF=$(wildcard $(SLICE)/final_slow.spef) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SHELL) flow/common/report_clocks.tcl > $@

# The checks only read what the flow has made. A clock report is brought up
# to date only when its database exists, and -o keeps that database from
# being rebuilt, so a check never starts the layout. Since -o also keeps make
# from remaking the report for a newer database, a report older than its
# database is removed first: one such report had outlived three layouts of
# the slice. Every input that is missing then fails in the check. Run with -k
# to get both levels.
CLOCK_REPORT = if [ -f $(1) ]; then if [ $(1) -nt $(2) ]; then rm -f $(2); fi; \
  $(MAKE) --no-print-directory -o $(1) $(2); fi

.PHONY: check-targets check-targets-tile check-targets-slice
check-targets: check-targets-tile check-targets-slice

check-targets-tile:
	-$(call CLOCK_REPORT,$(TILE_FINAL_DB),$(TILE)/final_clocks.rpt)
	python3 scripts/check_targets.py bfc_tile --floorplan $(TILE)/floorplan.def --placed $(TILE)/placed.def \
	  --routed $(TILE)/final.def --clocks $(TILE)/final_clocks.rpt \
	  --ir $(BUILD)/signoff/bfc_tile/report.json --ir $(BUILD)/signoff/ci/bfc_tile.layout/report.json \
	  --ir $(TILE)/final_ir.rpt --ir $(TILE)/placed_ir.rpt

check-targets-slice:
	-$(call CLOCK_REPORT,$(TILE_FINAL_DB),$(TILE)/final_clocks.rpt)
	-$(call CLOCK_REPORT,$(SLICE_FINAL_DB),$(SLICE)/final_clocks.rpt)
	python3 scripts/check_targets.py bfc_slice --placed $(SLICE)/placed.def --routed $(SLICE)/final.def \
	  --clocks $(SLICE)/final_clocks.rpt --block-clocks bfc_tile $(TILE)/final_clocks.rpt \
	  --ir $(SLICE)/final_ir.rpt --ir $(BUILD)/signoff/bfc_slice/report.json \
	  --ir $(BUILD)/signoff/ci/bfc_slice.ir/report.json --ir $(SLICE)/placed_ir.rpt

# Slice design-rule markers inside the tiles' SRAMs
# The kit's SRAMs have no layout, and the sign-off checks the tile's empty
# SRAM cells as drawn at the slice. This check stands in for the sign-off's
# drc on the one rule that breaks there (signoff/pending), on the marker list
# of the last whole sign-off.
SLICE_DRC_MARKERS ?= $(BUILD)/signoff/bfc_slice/drc/violations.txt

.PHONY: check-drc-sram
check-drc-sram:
	python3 scripts/check_drc_sram.py $(SLICE_DRC_MARKERS) $(SLICE)/final.def $(TILE)/final.def \
	  $(PLATFORM_DIR)/lef M4.W.3

# The sign-off's supply sources against the bump map of the placed slice
.PHONY: check-bumps
check-bumps:
	python3 scripts/check_bumps.py signoff/bfc_slice.toml $(SLICE)/bumps.toml

# Static drop of the routed slice on each supply net, with each tile drawing
# its current along its pin stripes, in pieces of at most the M7 strap pitch
# over the tiles. It stands in for the sign-off's drop check at the slice
# (signoff/pending, bfc_slice:ir; flow/bfc_slice/ir_tiles.tcl says why), with
# the sign-off's bump points and the tile's power from its whole run in
# runs/signoff.csv. SLICE_IR_PIECE=0 keeps the stripes whole, as the sign-off
# does; give such a run its own SLICE_IR_STEM. It runs in OpenROAD's own
# drop analysis, the one that the sign-off runs: the layout tool's took the
# tile's current alike with the stripes whole or in pieces (the same voltage
# at the tile's node both ways, tools/logs/slice_ir_stripes.txt), so it
# cannot show what this check is about. About 8 minutes and 8 GB a net.
SLICE_IR_PIECE = 10.8
SLICE_IR_STEM = final_ir
SLICE_IR = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(SLICE)/final.def LAYOUT_SDC=$(SLICE_SDC) \
  IR_LEFS="$(TECH_LEF) $(SLICE_CELL_LEFS) views/thermal_sensor.lef" IR_TILE_LEF=$(TILE_VIEWS)/bfc_tile.lef \
  IR_LIBS="$(SLICE_TYPICAL_LIBS) $(TILE_VIEWS)/bfc_tile_tt.lib views/thermal_sensor_tt.lib" \
  IR_SOURCES=signoff/bfc_slice.toml IR_SUPPLY=0.7 IR_LIMIT=2 IR_PIN_PIECE=$(SLICE_IR_PIECE) \
  IR_TILE_MW=$$(awk -F, '$$1 == "bfc_tile" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

$(SLICE)/$(SLICE_IR_STEM)_VDD.rpt $(SLICE)/$(SLICE_IR_STEM)_VSS.rpt: $(SLICE)/$(SLICE_IR_STEM)_%.rpt: \
  $(SLICE)/final.def $(TILE_VIEWS)/bfc_tile.lef flow/bfc_slice/ir_tiles.tcl signoff/bfc_slice.toml runs/signoff.csv
	$(SLICE_IR) IR_NET=$* IR_VOLTAGES=$(SLICE)/$(SLICE_IR_STEM)_$*.csv \
	openroad -no_splash -no_init -threads 1 -exit flow/bfc_slice/ir_tiles.tcl > $@ 2>&1 || true

$(SLICE)/$(SLICE_IR_STEM).rpt: $(SLICE)/$(SLICE_IR_STEM)_VDD.rpt $(SLICE)/$(SLICE_IR_STEM)_VSS.rpt
	cat $^ > $@

.PHONY: check-ir-slice
check-ir-slice: $(SLICE)/$(SLICE_IR_STEM).rpt
	@grep -h '^PASS ir\|^FAIL ir' $< || echo "FAIL ir: no verdict in $<"
	@test "$$(grep -c '^PASS ir' $<)" -eq 2

# Flat timing in the scan shift mode, as make flat-timing does it in the
# function mode (flow/bfc_slice/flat_timing.tcl): the slice's netlist and
# parasitics with each tile copy's own, one corner a session, under the shift
# mode's constraints alone, as the sign-off times that mode.
.PHONY: flat-timing-shift
flat-timing-shift: $(SLICE)/flat_slow_shift.rpt $(SLICE)/flat_fast_shift.rpt
	@$(call report_verdict,$^)
$(SLICE)/flat_slow_shift.rpt $(SLICE)/flat_fast_shift.rpt: $(SLICE)/flat_%_shift.rpt: $(SLICE)/final.v \
  $(SLICE)/final_%.spef $(TILE)/final.v $(TILE)/final_%.spef flow/bfc_slice/flat_timing.tcl constraints/bfc_slice_shift.sdc
	FLAT_LIBS="$(SLICE_CELL_LIBS_$*) $(SRAM_LIBS) views/thermal_sensor_$(SENSOR_CORNER_$*).lib" \
	TILE_NETLIST=$(TILE)/final.v SLICE_NETLIST=$(SLICE)/final.v TILE_SPEF=$(TILE)/final_$*.spef \
	SLICE_SPEF=$(SLICE)/final_$*.spef FLAT_SDC=constraints/bfc_slice_shift.sdc FLAT_MODE=shift CORNER=$* \
	$(PNR_SHELL) flow/bfc_slice/flat_timing.tcl > $@ || echo "exit code $$?" >> $@

# The slice's clk_core tree as built, against the plan in doc/floorplan.rst
# (the trunk down the central channel to a branch point just north of the
# sensor's keep-out), with its insertion delay, the balance of its branches,
# the part of the tree that the worst setup paths share, and a drawing.
SLICE_CLOCK_PATHS ?= 200
# the run that built the layout, named in the drawing (make SLICE_RUN_NAME=...)
SLICE_RUN_NAME ?=
$(SLICE)/final_clock_tree.rpt: $(SLICE_FINAL_DB) $(SLICE)/final_slow.spef flow/bfc_slice/clock_tree.tcl
	CLOCK_LIBS="$(SLICE_SLOW_LIBS) $(TILE_VIEWS)/bfc_tile_ss.lib views/thermal_sensor_ss.lib" CLOCK_NAME=clk_core \
	CLOCK_PATHS=$(SLICE_CLOCK_PATHS) SENSOR_HALO=4 LAYOUT_DB=$(SLICE_FINAL_DB) \
	LAYOUT_SDC="constraints/bfc_slice_func.sdc $(SLICE_SDC)" LAYOUT_SPEF=$(SLICE)/final_slow.spef \
	$(PNR_SHELL) flow/bfc_slice/clock_tree.tcl > $@.tmp && mv $@.tmp $@

.PHONY: check-clock-tree
check-clock-tree:
	-$(call CLOCK_REPORT,$(SLICE_FINAL_DB),$(SLICE)/final_clock_tree.rpt)
	-$(call CLOCK_REPORT,$(SLICE_FINAL_DB),$(SLICE)/final_clocks.rpt)
	-$(call CLOCK_REPORT,$(TILE_FINAL_DB),$(TILE)/final_clocks.rpt)
	python3 scripts/check_clock_tree.py $(SLICE)/final_clock_tree.rpt --clocks $(SLICE)/final_clocks.rpt \
	  --block-clocks $(TILE)/final_clocks.rpt --svg $(SLICE)/clock_tree.svg --run "$(SLICE_RUN_NAME)"
