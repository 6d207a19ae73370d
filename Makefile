# Pepino-BFC: synthesis and layout of bfc_tile and bfc_slice

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR = /opt/signoff
BUILD = build
THREADS = 4

RTL = rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# libraries
cell_libs = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# Synthesis of both levels and the tile's layout take RVT and LVT cells. The
# slice's layout may also take SLVT cells, which the specification allows on
# up to a quarter of the cells (make check-targets counts them).
VTS = RVT LVT
SLOW_LIBS = $(call cell_libs,$(VTS))
SLICE_VTS = RVT LVT SLVT
SLICE_SLOW_LIBS = $(call cell_libs,$(SLICE_VTS))
SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SLICE_CELL_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# synthesis settings
SYNTH_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)
TIE_HIGH = TIEHIx1_ASAP7_75t_R H
TIE_LOW = TIELOx1_ASAP7_75t_R L

# The platform bars the fractional drives, scan flops and clock gates. Flops
# without a scan twin, asynchronous flops and latches are barred as well, so
# that every register can be swapped for a scan flop.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

include tools/tools.mk

TILE = $(BUILD)/bfc_tile
SLICE = $(BUILD)/bfc_slice
TILE_SDC ?= constraints/bfc_tile_flow.sdc
SLICE_SDC ?= constraints/bfc_slice_flow.sdc

.DELETE_ON_ERROR:

# A check's report ends with its verdict line, which ends in ": pass" when it
# passes. The rule that writes a report keeps it whatever the verdict, adding
# the session's exit code when that is not 0, so that a failed report stays
# for reading while the target that judges it fails on every run.
report_verdict = status=0; for report in $(1); do \
  if tail -n 1 $$report | grep -q ': pass$$'; then tail -n 1 $$report; \
  else echo "$$report:"; tail -n 2 $$report; status=1; fi; done; exit $$status

.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile final-tile eco-tile synth-slice clean-tile
all: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile synth-slice views-tile floorplan-slice \
  place-slice layout-slice

# synthesis
synth-tile: $(TILE)/synth.v
$(TILE)/synth.v: $(RTL) $(TILE_SDC) tools/synth.tcl
	$(call synthesize,bfc_tile,$(TILE)/synth,$@,$(TILE_SDC),thermal_sensor)

synth-slice: $(SLICE)/synth.v
$(SLICE)/synth.v: $(RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,bfc_slice,$(SLICE)/synth,$@,$(SLICE_SDC),bfc_tile thermal_sensor)

# tile layout in the stock flow, from the netlist above
TILE_FLOW = $(CURDIR)/$(TILE)/flow
TILE_RESULTS = $(TILE_FLOW)/results/asap7/bfc_tile/base
TILE_RUN = $(MAKE) -f $(FLOW_HOME)/Makefile $(PNR_FLOW_ARGS) \
  DESIGN_CONFIG=$(CURDIR)/flow/bfc_tile/config.mk WORK_HOME=$(TILE_FLOW) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" TILE_NETLIST=$(CURDIR)/$(TILE)/synth.v TILE_SDC=$(CURDIR)/$(TILE_SDC) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc
TILE_SCRIPTS = $(addprefix flow/bfc_tile/,config.mk macros.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl) \
  flow/common/scan.tcl flow/common/repair_place.tcl

# A new netlist, constraint or script starts the layout afresh.
$(TILE_FLOW)/netlist.stamp: $(TILE)/synth.v $(TILE_SDC) $(TILE_SCRIPTS)
	rm -rf $(TILE_FLOW)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	touch $@

floorplan-tile: $(TILE)/floorplan.def $(TILE)/floorplan.png
$(TILE)/floorplan.def: $(TILE_FLOW)/netlist.stamp
	$(TILE_RUN) floorplan
	LAYOUT_DB=$(TILE_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(PNR_SHELL) flow/common/write_def.tcl

place-tile: $(TILE)/placed.def $(TILE)/placed.png $(TILE)/placed_timing.rpt $(TILE)/placed_congestion.rpt \
  $(TILE)/placed_scan.rpt
$(TILE)/placed.def: $(TILE)/floorplan.def
	$(TILE_RUN) place
	LAYOUT_DB=$(TILE_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(PNR_SHELL) flow/common/write_def.tcl

# placed timing at the slow corner, congestion and scan chains
$(TILE)/placed_timing.rpt: $(TILE)/placed.def
	LAYOUT_DB=$(TILE_RESULTS)/3_place.odb LAYOUT_SDC="constraints/bfc_tile_func.sdc $(TILE_SDC)" \
	SLOW_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SHELL) flow/common/report_timing.tcl > $@

$(TILE)/placed_congestion.rpt: $(TILE)/placed.def
	LAYOUT_DB=$(TILE_RESULTS)/3_place.odb LAYOUT_CONGESTION=$(TILE)/placed_congestion_map.rpt \
	$(PNR_SHELL) flow/common/congestion.tcl > $@

$(TILE)/placed_scan.rpt: $(TILE)/placed.def
	LAYOUT_DB=$(TILE_RESULTS)/3_place.odb $(PNR_SHELL) flow/common/check_scan.tcl > $@

# pictures: the floorplan with its supply grid, the placement without it
$(TILE)/floorplan.png: LAYOUT_VIEW = grid
$(TILE)/placed.png: LAYOUT_VIEW = cells
%.png: %.def
	LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_VIEW=$(LAYOUT_VIEW) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl > $*.png.log 2>&1

# clock tree, with the repair after it
TILE_CLOCK_SCRIPTS = flow/bfc_tile/route.mk flow/bfc_tile/cts_pre.tcl flow/bfc_tile/cts_post.tcl
TILE_LIBS_slow = $(SLOW_LIBS) $(SRAM_LIBS)
TILE_LIBS_fast = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(SRAM_LIBS)
TILE_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SDC=$(TILE_SDC) CORNER=$* LAYOUT_LIBS="$(TILE_LIBS_$*)"

cts-tile: $(TILE)/cts_slow.rpt $(TILE)/cts_fast.rpt
$(TILE_RESULTS)/4_cts.odb: $(TILE)/placed.def $(TILE_CLOCK_SCRIPTS)
	$(TILE_RUN) do-cts

# timing at each corner in a session of its own
$(TILE)/cts_%.rpt: $(TILE_RESULTS)/4_cts.odb flow/common/report_layout.tcl
	LAYOUT_DB=$< $(TILE_REPORT) $(PNR_SHELL) flow/common/report_layout.tcl > $@

# global route, antenna repair, detailed route and fill
TILE_ROUTE_SCRIPTS = flow/bfc_tile/route.mk

route-tile: $(TILE_RESULTS)/5_route.odb
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_ROUTE_SCRIPTS)
	$(TILE_RUN) do-route

# routed database
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_RUN) do-finish

# ECO: timing repair on the extracted routed tile, written as a flow variant
# of its own so that the stock final stage and GDS merge take it from there
TILE_ECO_RESULTS = $(TILE_FLOW)/results/asap7/bfc_tile/eco
TILE_ECO_RUN = $(TILE_RUN) FLOW_VARIANT=eco

eco-tile: $(TILE_ECO_RESULTS)/6_final.odb
$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb flow/common/eco.tcl
	mkdir -p $(@D)
	ECO_DB=$< ECO_SDC=$(TILE_RESULTS)/1_2_yosys.sdc ECO_OUT=$@ ECO_OUT_SDC=$(@D)/6_1_fill.sdc \
	ECO_SPEF=$(@D)/eco.spef ECO_DRC=$(@D)/eco_drc.rpt SLOW_LIBS="$(TILE_LIBS_slow)" FAST_LIBS="$(TILE_LIBS_fast)" \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE_CELLS="$(DONT_USE)" \
	HOLD_SLACK_MARGIN=$(TILE_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(TILE_SETUP_MARGIN) FILL_CELLS="FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*" \
	$(PNR_SHELL) flow/common/eco.tcl > $(TILE)/eco.log 2>&1

$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_ECO_RUN) do-6_report

# The final database is the ECO's when TILE_ECO is 1.
TILE_ECO = 1
TILE_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/bfc_tile/route.mk)
TILE_SETUP_MARGIN = $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/bfc_tile/route.mk)
TILE_FINAL_VARIANT = $(if $(filter 1,$(TILE_ECO)),eco,base)
TILE_FINAL_RESULTS = $(TILE_FLOW)/results/asap7/bfc_tile/$(TILE_FINAL_VARIANT)

# final database, GDS, netlist and parasitics
TILE_FINAL_DB = $(TILE_FINAL_RESULTS)/6_final.odb
TILE_FINAL_DEF = $(TILE)/final.def
TILE_CORNERS = slow fast

# Each view takes the parasitics of its corner. The kit has one set of
# extraction rules, so every corner's file holds the same values and the
# typical view takes the slow one.
TILE_FINAL_SPEF_ss = $(TILE)/final_slow.spef
TILE_FINAL_SPEF_tt = $(TILE)/final_slow.spef
TILE_FINAL_SPEF_ff = $(TILE)/final_fast.spef

final-tile: $(TILE_FINAL_DEF) $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.png $(TILE)/final_slow.rpt \
  $(TILE)/final_fast.rpt $(TILE)/final_route.rpt $(TILE)/final_scan.rpt
	@$(call report_verdict,$(TILE)/final_route.rpt)

$(TILE_FINAL_DEF): $(TILE_FINAL_DB)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(PNR_SHELL) flow/common/write_def.tcl

$(TILE)/final.gds: $(TILE_FINAL_DB)
	$(TILE_RUN) FLOW_VARIANT=$(TILE_FINAL_VARIANT) do-gds
	cp $(TILE_FINAL_RESULTS)/6_final.gds $@

$(TILE)/final.v: $(TILE_FINAL_DB)
	cp $(TILE_FINAL_RESULTS)/6_final.v $@

$(addprefix $(TILE)/final_,$(addsuffix .spef,$(TILE_CORNERS))) &: $(TILE_FINAL_DB) flow/common/extract.tcl
	LAYOUT_DB=$< LAYOUT_SPEF=$(TILE)/final CORNERS="$(TILE_CORNERS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(PNR_SHELL) flow/common/extract.tcl > $(TILE)/final_extract.log

$(TILE)/final_slow.rpt $(TILE)/final_fast.rpt: $(TILE)/final_%.rpt: $(TILE_FINAL_DB) $(TILE)/final_%.spef \
  flow/common/report_layout.tcl
	LAYOUT_DB=$< $(TILE_REPORT) LAYOUT_SPEF=$(TILE)/final_$*.spef $(PNR_SHELL) flow/common/report_layout.tcl > $@

TILE_ROUTE_DRC_base = $(TILE_FLOW)/reports/asap7/bfc_tile/base/5_route_drc.rpt
TILE_ROUTE_DRC_eco = $(TILE_ECO_RESULTS)/eco_drc.rpt
$(TILE)/final_route.rpt: $(TILE_FINAL_DB) flow/common/report_route.tcl signoff/pending
	LAYOUT_DB=$< ROUTE_CONGESTION=$(TILE_FLOW)/reports/asap7/bfc_tile/base/congestion.rpt \
	ROUTE_DRC=$(TILE_ROUTE_DRC_$(TILE_FINAL_VARIANT)) ANTENNA_REPORT=$(TILE)/final_antennas.rpt \
	ROUTE_PENDING=signoff/pending $(PNR_SHELL) flow/common/report_route.tcl > $@ || echo "exit code $$?" >> $@

$(TILE)/final_scan.rpt: $(TILE_FINAL_DB)
	LAYOUT_DB=$< $(PNR_SHELL) flow/common/check_scan.tcl > $@

$(TILE)/final.png: LAYOUT_VIEW = cells

clean-tile:
	rm -rf $(TILE)

include flow/bfc_slice/slice.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/equiv.mk
include scripts/handoff.mk

# The whole sign-off of the tile and then of the slice, on what make all and
# make handoff built, then the project's own checks, each judged by its exit
# code. It passes only when both levels end with SIGNOFF PASS and every check
# passes, so an OPEN level fails it. The slice's run takes about two hours and
# up to 35 GB, and needs the machine to itself. SIGNOFF_ARGS goes to both
# runs, for instance --record or -j 8.
SIGNOFF_ARGS =
SIGNOFF_CHECKS = check-floorplan check-bumps scan-shift reset-known equiv flat-timing flat-timing-shift \
  check-ir-slice check-drc-sram check-clock-tree check-targets check-handoff
SIGNOFF_CHECK_DIR = $(BUILD)/signoff_checks

.PHONY: signoff
signoff: all handoff
	signoff run signoff/bfc_tile.toml $(SIGNOFF_ARGS) > $(BUILD)/signoff_tile.log 2>&1; \
	tail -n 1 $(BUILD)/signoff_tile.log
	signoff run signoff/bfc_slice.toml $(SIGNOFF_ARGS) > $(BUILD)/signoff_slice.log 2>&1; \
	tail -n 1 $(BUILD)/signoff_slice.log
	rm -rf $(SIGNOFF_CHECK_DIR)
	mkdir -p $(SIGNOFF_CHECK_DIR)
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$check > $(SIGNOFF_CHECK_DIR)/$$check.log 2>&1; \
	  echo $$? > $(SIGNOFF_CHECK_DIR)/$$check.status; \
	done
	python3 scripts/signoff_verdict.py --level bfc_tile $(BUILD)/signoff_tile.log \
	  --level bfc_slice $(BUILD)/signoff_slice.log --check-dir $(SIGNOFF_CHECK_DIR) $(SIGNOFF_CHECKS)

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
