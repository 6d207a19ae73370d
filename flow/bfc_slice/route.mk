# bfc_slice after placement, from the clock tree to the GDS

# clock tree
# The tiles' clock pins are sinks with the insertion delay of their timing
# views, so the tree drives each tile pin early by that much.
export PRE_CTS_TCL = $(SLICE_DIR)/cts_pre.tcl
export CTS_ARGS = -max_skew 20 -buf_list "$(CTS_BUFFERS)"
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 5

# The flow drops SDC_FILE before the tree, so the repair after it reads the
# copy of the constraints that the run started from.
export SLICE_REPAIR_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# routing, antennas and fill
# The global route ends with a few hundred tracks of overflow (656 in
# runs/slice-route-9, no edge short of tracks), which the detailed router
# clears, so the flow goes on with its congestion.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/grt_pre.tcl
# Bins of 20 um whose cells fill more than 35% of them after the repairs get
# 4 sites of padding on each side of their cells, and the cells are placed
# again before the detailed route (flow/bfc_slice/grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/grt_post.tcl
export SPREAD_BIN_UM = 20
export SPREAD_BIN_SHARE = 0.35
export SPREAD_PADDING = 4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
# The router's deadline ends a detailed route that runs past ROUTE_MINUTES,
# and the stage then fails. The route takes about five minutes, so the
# deadline only bounds one that no longer converges.
export PRE_DETAIL_ROUTE_TCL = $(PNR_ROUTE_DEADLINE)
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/drt_post.tcl
# Threshold recovery after the route: SLVT kept to 22% of the cells, below the
# specification's 25%, by giving LVT to cells with 30 ps of slack or more.
export VT_RECOVER_SHARE = 22
export VT_RECOVER_SLACK = 30
# Cells whose loads see 240 ps of slew or more keep SLVT, and a swap that
# takes a load over 300 ps is undone (the Liberty limit is 320 ps).
export VT_RECOVER_MAX_SLEW = 240
export VT_RECOVER_SLEW_LIMIT = 300
export ROUTE_MINUTES = 35
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final stage
# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(SLICE_DIR)/final_pre.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
# The sensor is a black box without a layout, and the tile's SRAMs have none
# either, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = (thermal_sensor|fakeram_256x(128|64))
