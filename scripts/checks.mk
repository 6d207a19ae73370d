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
	  --ir $(BUILD)/signoff/bfc_slice/report.json --ir $(SLICE)/final_ir.rpt --ir $(SLICE)/placed_ir.rpt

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
