# Pepino-BFC tile: the specification's limits for one hardened tile

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.672
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Outline: the tile's cells and six SRAMs at 63% utilization, with the die's margins.
[[goal]]
figure = "die_area_um2"
max = 21400
