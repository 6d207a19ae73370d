# bfc_tile after placement, from the clock tree to the GDS

# clock tree
# Low-threshold buffers keep the insertion delay short. The derates spread
# each register's early and late arrival by about 17% of it, and the input
# ports have to absorb that spread (runs/tile-route-1).
export PRE_CTS_TCL = $(TILE_DIR)/cts_pre.tcl
export CTS_ARGS = -max_skew 20 -buf_list "$(CTS_BUFFERS)"
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/cts_post.tcl

# A hold margin of 10 ps took the last setup slack of the table port's inputs
# (runs/tile-route-2).
export HOLD_SLACK_MARGIN = 5
# The sign-off's extraction read the routed tile about 10 ps slower than the
# flow's own (tile-route-8), so the repairs aim that much above zero.
export SETUP_SLACK_MARGIN = 15

# The flow drops SDC_FILE before the tree, so the repair after it reads the
# copy of the constraints that the run started from.
export TILE_REPAIR_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# routing, antennas and fill
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final stage
# The kit has no layout for the SRAMs, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram_256x(128|64)
