# Tools behind each step of the Makefile

SYNTH_EXE = gatesyn
PNR_EXE = /usr/local/bin/laypnr

# synthesis: $(call synthesize,top,folder,netlist,sdc,black boxes)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_NETLIST=$(3) \
	SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_RTL="$(RTL)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1
endef

# place and route: the stock flow with the router in place of OpenROAD
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)

# one script in a session of the router
PNR_SHELL = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# settings of the router's own, sourced by the flow's repair hooks
export PNR_SETTINGS = $(CURDIR)/tools/pnr_settings.tcl
# and the slice's own, sourced by flow/bfc_slice/router_settings.tcl
export PNR_SLICE_SETTINGS = $(CURDIR)/tools/pnr_slice_settings.tcl

# the router's deadline for a detailed route that does not converge
export PNR_ROUTE_DEADLINE = $(CURDIR)/tools/hooks/route_deadline.tcl
export PNR_ROUTED_REPAIR = $(CURDIR)/tools/hooks/routed_repair.tcl
