# Equivalence of each level's routed netlist with the RTL

# Like the other checks, these only read what the flow has made and never
# start the layout. A missing netlist fails the check.
EQUIV_BUILD = $(BUILD)/equiv
EQUIV_TILE_NETLIST = $(TILE)/final.v
EQUIV_SLICE_NETLIST = $(SLICE)/final.v
EQUIV_RUN = tools/hooks/equiv --rtl $(RTL) --threads $(THREADS)

# Both levels are compared in mission mode. The scan outputs are left out,
# because the RTL drives them low and the chains are stitched after synthesis.
EQUIV_MISSION = --hold scan_en=0 --drop-output scan_out

.PHONY: equiv equiv-tile equiv-slice
equiv: equiv-tile equiv-slice

# The tile's SRAMs are compared at their pins.
equiv-tile:
	$(EQUIV_RUN) --libs $(SLOW_LIBS) $(SRAM_LIBS) --top bfc_tile --netlist $(EQUIV_TILE_NETLIST) --out $(EQUIV_BUILD)/bfc_tile \
	  --clock clk_core $(EQUIV_MISSION) --blackbox thermal_sensor --hints $(TILE)/synth/stages

# The tiles and the sensor are compared at their pins. The slice's synthesis
# stages leave both undefined and cannot guide the check, so none are given.
equiv-slice:
	$(EQUIV_RUN) --libs $(SLICE_SLOW_LIBS) $(SRAM_LIBS) --top bfc_slice --netlist $(EQUIV_SLICE_NETLIST) --out $(EQUIV_BUILD)/bfc_slice \
	  --clock clk_core --clock clk_fabric $(EQUIV_MISSION) --hold scan_mode=0 \
	  --blackbox bfc_tile --blackbox thermal_sensor
