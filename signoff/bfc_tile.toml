include = "signoff/bfc_tile.limits.toml"
design = "designs/bfc_tile.json"

[files]
synth = "build/bfc_tile/synth.v"
def = "build/bfc_tile/final.def"
gds = "build/bfc_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bfc_tile_func.sdc", "constraints/bfc_tile_flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_tile_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The slice's bench instantiates the sensor, so the tile's runs need its model too.
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor.sv"]

# Port budgets, as fractions of the period (doc/constraints.rst)
[[timing.port]]
name = ["key_*", "req_pop", "cfg_*", "rst_core_n", "bank_*"]
modes = ["func"]
input_pct = [10.0, 80.0]

[[timing.port]]
name = ["req_push_*"]
modes = ["func"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["req_data", "res_*", "cfg_*"]
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["key_*", "req_pop", "bank_*", "cfg_*", "rst_core_n"]
modes = ["shift"]
input_pct = [0.672, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the two chains after global placement"
