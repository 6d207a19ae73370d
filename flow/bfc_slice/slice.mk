# bfc_slice: the tile's views, slice synthesis with them, and the slice's layout

TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
SLICE_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLICE_SLOW_LIBS))
SLICE_FAST_LIBS = $(subst _SS_,_FF_,$(SLICE_SLOW_LIBS))

# tile views, from the routed tile with its extracted wires
# Each corner is written in a session of its own, from the flow constraints
# without their driving cells, which would otherwise be counted into every arc.
TILE_VIEWS = $(TILE)/views
TILE_VIEW_DB = $(TILE_FINAL_DB)
TILE_VIEW_LAYOUT = $(TILE_FINAL_DEF)
VIEW_LIBS_ss = $(SLOW_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS)

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/bfc_tile.lef $(TILE_VIEWS)/bfc_tile_ss.lib $(TILE_VIEWS)/bfc_tile_tt.lib \
  $(TILE_VIEWS)/bfc_tile_ff.lib

$(TILE_VIEWS)/bfc_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/bfc_tile.lef: $(TILE_VIEW_LAYOUT) flow/common/write_abstract.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(TILE_VIEW_DB) VIEW_LEF=$@ $(PNR_SHELL) flow/common/write_abstract.tcl > $(@:.lef=_lef.log) 2>&1

$(TILE_VIEWS)/bfc_tile_%.lib: $(TILE_VIEW_LAYOUT) $(TILE_VIEWS)/bfc_tile_views.sdc flow/common/write_timing_view.tcl \
  $(TILE_FINAL_SPEF_ss) $(TILE_FINAL_SPEF_ff)
	LAYOUT_DB=$(TILE_VIEW_DB) VIEW_SDC=$(TILE_VIEWS)/bfc_tile_views.sdc VIEW_LIBS="$(VIEW_LIBS_$*) $(SRAM_LIBS)" \
	VIEW_SPEF=$(TILE_FINAL_SPEF_$*) \
	VIEW_NAME=bfc_tile_$* VIEW_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_SHELL) flow/common/write_timing_view.tcl > $(@:.lib=.log) 2>&1

# synthesis against the slow views of the tile and the sensor
SLICE_MACRO_LIBS = $(TILE_VIEWS)/bfc_tile_ss.lib views/thermal_sensor_ss.lib
$(SLICE)/synth.v: SYNTH_LIBS += $(SLICE_MACRO_LIBS)
$(SLICE)/synth.v: $(SLICE_MACRO_LIBS)

# slice layout in the stock flow, from the netlist above
# The slice's layout runs on eight threads, a fixed count, since the router's
# result depends on it.
SLICE_THREADS = 8
SLICE_FLOW = $(CURDIR)/$(SLICE)/flow
SLICE_RESULTS = $(SLICE_FLOW)/results/asap7/bfc_slice/base
SLICE_RUN = $(MAKE) -f $(FLOW_HOME)/Makefile $(PNR_FLOW_ARGS) \
  DESIGN_CONFIG=$(CURDIR)/flow/bfc_slice/config.mk WORK_HOME=$(SLICE_FLOW) NUM_CORES=$(SLICE_THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" SLICE_NETLIST=$(CURDIR)/$(SLICE)/synth.v SLICE_SDC=$(CURDIR)/$(SLICE_SDC) \
  TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) TILE_GDS=$(CURDIR)/$(TILE)/final_merge.gds \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
SLICE_SCRIPTS = flow/bfc_slice/config.mk $(addprefix flow/bfc_slice/,macros.tcl pins.tcl pdn.tcl keepout.tcl \
  scan_swap.tcl scan_stitch.tcl place_registers.tcl repair_place.tcl router_settings.tcl) flow/common/scan.tcl \
  flow/common/repair_place.tcl $(PNR_SETTINGS) $(PNR_SLICE_SETTINGS)
SLICE_VIEWS = $(TILE_VIEWS)/bfc_tile.lef $(TILE_VIEWS)/bfc_tile_ss.lib $(TILE_VIEWS)/bfc_tile_ff.lib \
  views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_ff.lib

.PHONY: floorplan-slice place-slice early-slice clean-slice

$(SLICE_FLOW)/netlist.stamp: $(SLICE)/synth.v $(SLICE_SDC) $(SLICE_SCRIPTS) $(SLICE_VIEWS)
	rm -rf $(SLICE_FLOW)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	touch $@

floorplan-slice: $(SLICE)/floorplan.def $(SLICE)/floorplan.png
$(SLICE)/floorplan.def: $(SLICE_FLOW)/netlist.stamp
	$(SLICE_RUN) floorplan
	LAYOUT_DB=$(SLICE_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(PNR_SHELL) flow/common/write_def.tcl

# pictures, drawn with the views of the tile and the sensor
$(SLICE)/floorplan.png: LAYOUT_VIEW = grid
$(SLICE)/placed.png: LAYOUT_VIEW = cells
$(SLICE)/floorplan.png $(SLICE)/placed.png: $(SLICE)/%.png: $(SLICE)/%.def
	LAYOUT_LEFS="$(TECH_LEF) $(SLICE_CELL_LEFS) $(TILE_VIEWS)/bfc_tile.lef views/thermal_sensor.lef" LAYOUT_DEF=$< \
	LAYOUT_IMAGE=$@ LAYOUT_VIEW=$(LAYOUT_VIEW) LAYOUT_WIDTH=4000 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl > $@.log 2>&1

place-slice: $(SLICE)/placed.def $(SLICE)/placed.png $(SLICE)/placed_timing.rpt $(SLICE)/placed_paths.rpt \
  $(SLICE)/bumps.toml $(SLICE)/placed_ir.rpt \
  $(SLICE)/placed_congestion.rpt $(SLICE)/placed_scan.rpt
$(SLICE)/placed.def: $(SLICE)/floorplan.def
	$(SLICE_RUN) place
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(PNR_SHELL) flow/common/write_def.tcl

# placed timing at the slow corner, with the slow views of the tile and the sensor
# in the func mode of the sign-off, whose case analysis and cut scan ports come first
SLICE_TIMING = LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_SDC="constraints/bfc_slice_func.sdc $(SLICE_SDC)" \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIBS="$(SLICE_SLOW_LIBS) $(TILE_VIEWS)/bfc_tile_ss.lib views/thermal_sensor_ss.lib"
$(SLICE)/placed_timing.rpt: $(SLICE)/placed.def flow/common/report_timing.tcl
	$(SLICE_TIMING) $(PNR_SHELL) flow/common/report_timing.tcl > $@

$(SLICE)/placed_paths.rpt: $(SLICE)/placed.def flow/bfc_slice/report_paths.tcl
	$(SLICE_TIMING) $(PNR_SHELL) flow/bfc_slice/report_paths.tcl > $@

# congestion, with the use of the spine at each cut, and scan chains
$(SLICE)/placed_congestion.rpt: $(SLICE)/placed.def flow/bfc_slice/congestion.tcl
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_CONGESTION=$(SLICE)/placed_congestion_map.rpt \
	COMMON_DIR=flow/common $(PNR_SHELL) flow/bfc_slice/congestion.tcl > $@

$(SLICE)/placed_scan.rpt: $(SLICE)/placed.def
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb $(PNR_SHELL) flow/common/check_scan.tcl > $@

# Bump map for the sign-off sources, and a static drop estimate of the placed
# slice with assumed powers (tiles at 37 mW, the slice's cells by default
# activity) at the typical corner
BUMP_PITCH = 50
$(SLICE)/bumps.toml $(SLICE)/placed_ir.rpt &: $(SLICE)/placed.def flow/bfc_slice/bumps.tcl
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_SDC=$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	TYPICAL_LIBS="$(SLICE_TYPICAL_LIBS) $(TILE_VIEWS)/bfc_tile_tt.lib views/thermal_sensor_tt.lib" \
	BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=16 BUMP_STEP=2 BUMP_TOML=$(SLICE)/bumps.toml BUMP_DIR=$(SLICE) \
	TILE_POWER=0.037 SUPPLY=0.7 $(PNR_SHELL) flow/bfc_slice/bumps.tcl > $(SLICE)/placed_ir.rpt

# constraints and taps of the placed slice, by the sign-off command
early-slice: $(SLICE)/placed.def
	signoff run signoff/bfc_slice.toml --early $(SLICE)/placed.def --out $(BUILD)/signoff/bfc_slice.early

# clock tree, with the repair after it
SLICE_CLOCK_SCRIPTS = flow/bfc_slice/route.mk flow/bfc_slice/cts_pre.tcl flow/bfc_slice/cts_post.tcl
SLICE_LIBS_slow = $(SLICE_SLOW_LIBS) $(TILE_VIEWS)/bfc_tile_ss.lib views/thermal_sensor_ss.lib
SLICE_LIBS_fast = $(SLICE_FAST_LIBS) $(TILE_VIEWS)/bfc_tile_ff.lib views/thermal_sensor_ff.lib
SLICE_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SDC=$(SLICE_SDC) CORNER=$* LAYOUT_LIBS="$(SLICE_LIBS_$*)"

.PHONY: cts-slice route-slice final-slice
cts-slice: $(SLICE)/cts_slow.rpt $(SLICE)/cts_fast.rpt
$(SLICE_RESULTS)/4_cts.odb: $(SLICE)/placed.def $(SLICE_CLOCK_SCRIPTS)
	$(SLICE_RUN) do-cts

$(SLICE)/cts_%.rpt: $(SLICE_RESULTS)/4_cts.odb flow/common/report_layout.tcl
	LAYOUT_DB=$< $(SLICE_REPORT) $(PNR_SHELL) flow/common/report_layout.tcl > $@

# global route, antenna repair, detailed route and fill
SLICE_ROUTE_SCRIPTS = flow/bfc_slice/route.mk flow/bfc_slice/grt_pre.tcl flow/bfc_slice/grt_post.tcl

# The detailed route closes in about five minutes on eight threads, with no
# marker and no open net (slice-route-26). One that runs past the router's
# deadline (ROUTE_MINUTES in route.mk) or leaves a net open fails the stage,
# and its database stays in 5_2_route.odb for reading.
route-slice: $(SLICE_RESULTS)/5_route.odb
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_ROUTE_SCRIPTS) flow/bfc_slice/drt_post.tcl \
  flow/bfc_slice/vt_recover.tcl
	rm -f $(SLICE_RESULTS)/5_2_route.odb
	$(SLICE_RUN) do-5_1_grt
	$(SLICE_RUN) do-5_2_route
	$(SLICE_RUN) do-5_3_fillcell do-5_route do-5_route.sdc

# ECO: the last timing and slew repairs on the extracted routed slice (hold at
# the key inputs at the fast corner, slews on long nets, the last setup
# misses), written as a flow variant of its own as the tile's is, so that
# the stock final stage and GDS merge take it from there. It runs with the
# slice's router settings and on the slice's thread count, and repairs round
# by round on extracted wires (flow/bfc_slice/eco.tcl says why).
SLICE_ECO_RESULTS = $(SLICE_FLOW)/results/asap7/bfc_slice/eco
SLICE_ECO_RUN = $(SLICE_RUN) FLOW_VARIANT=eco
SLICE_HOLD_MARGIN = 10
# The sign-off's extraction read the slice's setup up to 9.5 ps worse than
# the flow's on the broadcast hops (signoff-slice-8 on slice-route-18: -8.3
# ps where the flow read +1.2), so the repair aims 10 ps beyond 0.
SLICE_SETUP_MARGIN = 10
SLICE_PNR_SHELL = $(PNR_EXE) -no_init -threads $(SLICE_THREADS) -exit
# buffers that delay a tile's clock pin, each with its delay in ps as placed
# beside the pin (slice-route-18: 21, 27 and 33 ps were asked; 20 to 22, 25
# and 33 came)
SLICE_TILE_CLOCK_CELLS = BUFx2_ASAP7_75t_SL 21 BUFx2_ASAP7_75t_L 27 BUFx2_ASAP7_75t_R 33

.PHONY: eco-slice
eco-slice: $(SLICE_ECO_RESULTS)/6_final.odb
$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/6_final.odb flow/bfc_slice/eco.tcl flow/bfc_slice/slice.mk \
  flow/bfc_slice/router_settings.tcl $(PNR_SETTINGS) $(PNR_SLICE_SETTINGS) $(PNR_ROUTED_REPAIR) \
  $(TILE)/final_clocks.rpt
	mkdir -p $(@D)
	ECO_DB=$< ECO_SDC=$(SLICE_RESULTS)/1_2_yosys.sdc ECO_OUT=$@ ECO_OUT_SDC=$(@D)/6_1_fill.sdc \
	ECO_SPEF=$(@D)/eco.spef ECO_DRC=$(@D)/eco_drc.rpt SLOW_LIBS="$(SLICE_LIBS_slow)" FAST_LIBS="$(SLICE_LIBS_fast)" \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE_CELLS="$(DONT_USE)" \
	HOLD_SLACK_MARGIN=$(SLICE_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(SLICE_SETUP_MARGIN) \
	FILL_CELLS="FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*" \
	TILE_CLOCK_REPORT=$(TILE)/final_clocks.rpt TILE_CLOCK_CELLS="$(SLICE_TILE_CLOCK_CELLS)" \
	$(SLICE_PNR_SHELL) flow/bfc_slice/eco.tcl > $(SLICE)/eco.log 2>&1

$(SLICE_ECO_RESULTS)/6_final.odb: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	$(SLICE_ECO_RUN) do-6_report

# final database, GDS, netlist and parasitics; the ECO's when SLICE_ECO is 1
SLICE_ECO = 1
SLICE_FINAL_VARIANT = $(if $(filter 1,$(SLICE_ECO)),eco,base)
SLICE_FINAL_RESULTS = $(SLICE_FLOW)/results/asap7/bfc_slice/$(SLICE_FINAL_VARIANT)
SLICE_FINAL_DB = $(SLICE_FINAL_RESULTS)/6_final.odb
SLICE_CORNERS = slow fast

# The layout's own results have a target of their own, apart from the timing
# reports, which need the slice's parasitics.
.PHONY: layout-slice
layout-slice: $(SLICE)/final.def $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.png $(SLICE)/final_route.rpt \
  $(SLICE)/final_scan.rpt
	@$(call report_verdict,$(SLICE)/final_route.rpt)
final-slice: layout-slice $(SLICE)/final_slow.rpt $(SLICE)/final_fast.rpt
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb flow/bfc_slice/final_pre.tcl
	rm -f $@
	$(SLICE_RUN) do-finish

$(SLICE)/final.def: $(SLICE_FINAL_DB)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(PNR_SHELL) flow/common/write_def.tcl

# The tile's GDS, with its via cells renamed so that the slice's own vias of
# the same names do not replace them in the merge (the sign-off's lvs found
# the tile drawn unlike its GDS: runs/slice-route-9)
$(TILE)/final_merge.gds: $(TILE)/final.gds flow/common/prefix_cells.py
	python3 flow/common/prefix_cells.py $< $@ bfc_tile_

$(SLICE)/final.gds: $(SLICE_FINAL_DB) $(TILE)/final_merge.gds
	rm -f $(SLICE_FINAL_RESULTS)/6_final.gds $(SLICE_FINAL_RESULTS)/6_1_merged.gds
	$(SLICE_RUN) FLOW_VARIANT=$(SLICE_FINAL_VARIANT) do-gds
	cp $(SLICE_FINAL_RESULTS)/6_final.gds $@

$(SLICE)/final.v: $(SLICE_FINAL_DB)
	cp $(SLICE_FINAL_RESULTS)/6_final.v $@

$(addprefix $(SLICE)/final_,$(addsuffix .spef,$(SLICE_CORNERS))) &: $(SLICE_FINAL_DB) flow/common/extract.tcl
	LAYOUT_DB=$< LAYOUT_SPEF=$(SLICE)/final CORNERS="$(SLICE_CORNERS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(PNR_SHELL) flow/common/extract.tcl > $(SLICE)/final_extract.log

$(SLICE)/final_slow.rpt $(SLICE)/final_fast.rpt: $(SLICE)/final_%.rpt: $(SLICE_FINAL_DB) $(SLICE)/final_%.spef \
  flow/common/report_layout.tcl
	LAYOUT_DB=$< $(SLICE_REPORT) LAYOUT_SPEF=$(SLICE)/final_$*.spef $(PNR_SHELL) flow/common/report_layout.tcl > $@

SLICE_ROUTE_DRC_base = $(SLICE_FLOW)/reports/asap7/bfc_slice/base/5_route_drc.rpt
SLICE_ROUTE_DRC_eco = $(SLICE_ECO_RESULTS)/eco_drc.rpt
$(SLICE)/final_route.rpt: $(SLICE_FINAL_DB) flow/common/report_route.tcl signoff/pending
	LAYOUT_DB=$< ROUTE_CONGESTION=$(SLICE_FLOW)/reports/asap7/bfc_slice/base/congestion.rpt \
	ROUTE_DRC=$(SLICE_ROUTE_DRC_$(SLICE_FINAL_VARIANT)) ANTENNA_REPORT=$(SLICE)/final_antennas.rpt \
	ROUTE_PENDING=signoff/pending $(PNR_SHELL) flow/common/report_route.tcl > $@ || echo "exit code $$?" >> $@

$(SLICE)/final_scan.rpt: $(SLICE_FINAL_DB)
	LAYOUT_DB=$< $(PNR_SHELL) flow/common/check_scan.tcl > $@

$(SLICE)/final.png: LAYOUT_VIEW = cells
$(SLICE)/final.png: $(SLICE)/final.def
	LAYOUT_LEFS="$(TECH_LEF) $(SLICE_CELL_LEFS) $(TILE_VIEWS)/bfc_tile.lef views/thermal_sensor.lef" LAYOUT_DEF=$< \
	LAYOUT_IMAGE=$@ LAYOUT_VIEW=$(LAYOUT_VIEW) LAYOUT_WIDTH=4000 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl > $@.log 2>&1

# flat timing across both levels, with each tile copy's parasitics, one corner a session
.PHONY: flat-timing
flat-timing: $(SLICE)/flat_slow.rpt $(SLICE)/flat_fast.rpt
	@$(call report_verdict,$^)
$(SLICE)/flat_slow.rpt $(SLICE)/flat_fast.rpt: $(SLICE)/flat_%.rpt: $(SLICE)/final.v $(SLICE)/final_%.spef \
  $(TILE)/final.v $(TILE)/final_%.spef flow/bfc_slice/flat_timing.tcl
	FLAT_LIBS="$(SLICE_CELL_LIBS_$*) $(SRAM_LIBS) views/thermal_sensor_$(SENSOR_CORNER_$*).lib" \
	TILE_NETLIST=$(TILE)/final.v SLICE_NETLIST=$(SLICE)/final.v TILE_SPEF=$(TILE)/final_$*.spef \
	SLICE_SPEF=$(SLICE)/final_$*.spef FLAT_SDC="constraints/bfc_slice_func.sdc $(SLICE_SDC)" FLAT_MODE=func \
	CORNER=$* $(PNR_SHELL) flow/bfc_slice/flat_timing.tcl > $@ || echo "exit code $$?" >> $@
SLICE_CELL_LIBS_slow = $(SLICE_SLOW_LIBS)
SLICE_CELL_LIBS_fast = $(SLICE_FAST_LIBS)
SENSOR_CORNER_slow = ss
SENSOR_CORNER_fast = ff

clean-slice:
	rm -rf $(SLICE)
