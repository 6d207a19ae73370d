include = "signoff/bfc_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bfc_slice/synth.v"
def = "build/bfc_slice/final.def"
gds = "build/bfc_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bfc_slice_func.sdc", "constraints/bfc_slice_flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_slice_shift.sdc"]

# Macros
[[macro]]
name = "bfc_tile"
lef = "build/bfc_tile/views/bfc_tile.lef"
gds = "build/bfc_tile/final.gds"
lib = { slow = "build/bfc_tile/views/bfc_tile_ss.lib", typical = "build/bfc_tile/views/bfc_tile_tt.lib", fast = "build/bfc_tile/views/bfc_tile_ff.lib" }

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Ports
[[timing.port]]
name = ["temp_alarm"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the register block decodes the word address 11:2 within its select, tells a transfer by HTRANS[1] alone (NONSEQ and SEQ are alike to a slave without wait states), and ignores HBURST and HPROT, as AHB-Lite lets a slave do"

# Coverage
[[coverage.exclude]]
module = "bfc_table_engine"
text = ["default: begin"]
reason = "the state register holds one of five codes of its enum from reset on, so no input reaches the other three"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request*"]
to = ["u_table_engine.u_request_sync.first_stage*"]
reason = "the command request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*"]
to = ["u_table_engine.tile*", "u_table_engine.cfg_*"]
reason = "the command registers are held while req is high, and the core captures them only once it has seen req"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_engine.command_ack*", "core_reset_n*", "banks_cleared*"]
to = ["u_regs.u_ack_sync.first_stage*", "u_regs.u_core_up_sync.first_stage*", "u_regs.u_clear_done_sync.first_stage*"]
reason = "ack, core_up and clear_done enter the fabric side through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_table_engine.command_read_data*"]
to = ["u_regs.table_rdata*"]
reason = "the read data is held from before ack rises, and TABLE_RDATA takes it only once the fabric has seen ack"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each reaches only its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile[*].scan_in"]
modes = ["func"]
reason = "in mission mode scan_en is 0, so every scan flop takes its functional input, and the scan inputs, which the func constraints cut, hold still"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains during layout"

# Power
# Bumps on a 50 um grid with VDD and VSS alternating, and the VDDS bump over the sensor in place of the grid's
# bump there. Each point is the middle of an M9 strap of the bump's net under its 16 um pad, as written by
# flow/bfc_slice/bumps.tcl from the placed slice (doc/floorplan.rst, "Power grid of the slice"). The lists below are
# that script's build/bfc_slice/bumps.toml of slice-route-9, copied in; make check-bumps fails when they differ.
[power]
volts.VDDS = 0.7
sources.VDDS = [
    ["M9", 422.748, 221.072],
]
sources.VDD = [
    ["M9", 26.460, 37.060],
    ["M9", 134.460, 37.060],
    ["M9", 123.660, 37.060],
    ["M9", 231.660, 37.060],
    ["M9", 220.860, 37.060],
    ["M9", 328.860, 37.060],
    ["M9", 426.060, 37.060],
    ["M9", 534.060, 37.060],
    ["M9", 523.260, 37.060],
    ["M9", 631.260, 37.060],
    ["M9", 620.460, 37.060],
    ["M9", 728.460, 37.060],
    ["M9", 825.660, 37.060],
    ["M9", 80.460, 87.060],
    ["M9", 69.660, 87.060],
    ["M9", 177.660, 87.060],
    ["M9", 274.860, 87.060],
    ["M9", 382.860, 87.060],
    ["M9", 372.060, 87.060],
    ["M9", 480.060, 87.060],
    ["M9", 469.260, 87.060],
    ["M9", 577.260, 87.060],
    ["M9", 674.460, 87.060],
    ["M9", 782.460, 87.060],
    ["M9", 771.660, 87.060],
    ["M9", 26.460, 137.060],
    ["M9", 134.460, 137.060],
    ["M9", 123.660, 137.060],
    ["M9", 231.660, 137.060],
    ["M9", 220.860, 137.060],
    ["M9", 328.860, 137.060],
    ["M9", 426.060, 137.060],
    ["M9", 534.060, 137.060],
    ["M9", 523.260, 137.060],
    ["M9", 631.260, 137.060],
    ["M9", 620.460, 137.060],
    ["M9", 728.460, 137.060],
    ["M9", 825.660, 137.060],
    ["M9", 80.460, 187.060],
    ["M9", 69.660, 187.060],
    ["M9", 177.660, 187.060],
    ["M9", 274.860, 187.060],
    ["M9", 382.860, 187.060],
    ["M9", 372.060, 187.060],
    ["M9", 480.060, 187.060],
    ["M9", 469.260, 187.060],
    ["M9", 577.260, 187.060],
    ["M9", 674.460, 187.060],
    ["M9", 782.460, 187.060],
    ["M9", 771.660, 187.060],
    ["M9", 26.460, 237.060],
    ["M9", 134.460, 237.060],
    ["M9", 123.660, 237.060],
    ["M9", 231.660, 237.060],
    ["M9", 220.860, 237.060],
    ["M9", 328.860, 237.060],
    ["M9", 534.060, 237.060],
    ["M9", 523.260, 237.060],
    ["M9", 631.260, 237.060],
    ["M9", 620.460, 237.060],
    ["M9", 728.460, 237.060],
    ["M9", 825.660, 237.060],
    ["M9", 80.460, 287.060],
    ["M9", 69.660, 287.060],
    ["M9", 177.660, 287.060],
    ["M9", 274.860, 287.060],
    ["M9", 382.860, 287.060],
    ["M9", 372.060, 287.060],
    ["M9", 480.060, 287.060],
    ["M9", 469.260, 287.060],
    ["M9", 577.260, 287.060],
    ["M9", 674.460, 287.060],
    ["M9", 782.460, 287.060],
    ["M9", 771.660, 287.060],
    ["M9", 26.460, 337.060],
    ["M9", 134.460, 337.060],
    ["M9", 123.660, 337.060],
    ["M9", 231.660, 337.060],
    ["M9", 220.860, 337.060],
    ["M9", 328.860, 337.060],
    ["M9", 426.060, 337.060],
    ["M9", 534.060, 337.060],
    ["M9", 523.260, 337.060],
    ["M9", 631.260, 337.060],
    ["M9", 620.460, 337.060],
    ["M9", 728.460, 337.060],
    ["M9", 825.660, 337.060],
    ["M9", 80.460, 387.060],
    ["M9", 69.660, 387.060],
    ["M9", 177.660, 387.060],
    ["M9", 274.860, 387.060],
    ["M9", 382.860, 387.060],
    ["M9", 372.060, 387.060],
    ["M9", 480.060, 387.060],
    ["M9", 469.260, 387.060],
    ["M9", 577.260, 387.060],
    ["M9", 674.460, 387.060],
    ["M9", 782.460, 387.060],
    ["M9", 771.660, 387.060],
    ["M9", 26.460, 437.060],
    ["M9", 134.460, 437.060],
    ["M9", 123.660, 437.060],
    ["M9", 231.660, 437.060],
    ["M9", 220.860, 437.060],
    ["M9", 328.860, 437.060],
    ["M9", 426.060, 437.060],
    ["M9", 534.060, 437.060],
    ["M9", 523.260, 437.060],
    ["M9", 631.260, 437.060],
    ["M9", 620.460, 437.060],
    ["M9", 728.460, 437.060],
    ["M9", 825.660, 437.060],
]
sources.VSS = [
    ["M9", 75.060, 37.060],
    ["M9", 183.060, 37.060],
    ["M9", 172.260, 37.060],
    ["M9", 280.260, 37.060],
    ["M9", 269.460, 37.060],
    ["M9", 377.460, 37.060],
    ["M9", 474.660, 37.060],
    ["M9", 582.660, 37.060],
    ["M9", 571.860, 37.060],
    ["M9", 679.860, 37.060],
    ["M9", 669.060, 37.060],
    ["M9", 777.060, 37.060],
    ["M9", 31.860, 87.060],
    ["M9", 21.060, 87.060],
    ["M9", 129.060, 87.060],
    ["M9", 226.260, 87.060],
    ["M9", 334.260, 87.060],
    ["M9", 323.460, 87.060],
    ["M9", 431.460, 87.060],
    ["M9", 420.660, 87.060],
    ["M9", 528.660, 87.060],
    ["M9", 625.860, 87.060],
    ["M9", 733.860, 87.060],
    ["M9", 723.060, 87.060],
    ["M9", 831.060, 87.060],
    ["M9", 820.260, 87.060],
    ["M9", 75.060, 137.060],
    ["M9", 183.060, 137.060],
    ["M9", 172.260, 137.060],
    ["M9", 280.260, 137.060],
    ["M9", 269.460, 137.060],
    ["M9", 377.460, 137.060],
    ["M9", 474.660, 137.060],
    ["M9", 582.660, 137.060],
    ["M9", 571.860, 137.060],
    ["M9", 679.860, 137.060],
    ["M9", 669.060, 137.060],
    ["M9", 777.060, 137.060],
    ["M9", 31.860, 187.060],
    ["M9", 21.060, 187.060],
    ["M9", 129.060, 187.060],
    ["M9", 226.260, 187.060],
    ["M9", 334.260, 187.060],
    ["M9", 323.460, 187.060],
    ["M9", 431.460, 187.060],
    ["M9", 420.660, 187.060],
    ["M9", 528.660, 187.060],
    ["M9", 625.860, 187.060],
    ["M9", 733.860, 187.060],
    ["M9", 723.060, 187.060],
    ["M9", 831.060, 187.060],
    ["M9", 820.260, 187.060],
    ["M9", 75.060, 237.060],
    ["M9", 183.060, 237.060],
    ["M9", 172.260, 237.060],
    ["M9", 280.260, 237.060],
    ["M9", 269.460, 237.060],
    ["M9", 377.460, 237.060],
    ["M9", 474.660, 237.060],
    ["M9", 582.660, 237.060],
    ["M9", 571.860, 237.060],
    ["M9", 679.860, 237.060],
    ["M9", 669.060, 237.060],
    ["M9", 777.060, 237.060],
    ["M9", 31.860, 287.060],
    ["M9", 21.060, 287.060],
    ["M9", 129.060, 287.060],
    ["M9", 226.260, 287.060],
    ["M9", 334.260, 287.060],
    ["M9", 323.460, 287.060],
    ["M9", 431.460, 287.060],
    ["M9", 420.660, 287.060],
    ["M9", 528.660, 287.060],
    ["M9", 625.860, 287.060],
    ["M9", 733.860, 287.060],
    ["M9", 723.060, 287.060],
    ["M9", 831.060, 287.060],
    ["M9", 820.260, 287.060],
    ["M9", 75.060, 337.060],
    ["M9", 183.060, 337.060],
    ["M9", 172.260, 337.060],
    ["M9", 280.260, 337.060],
    ["M9", 269.460, 337.060],
    ["M9", 377.460, 337.060],
    ["M9", 474.660, 337.060],
    ["M9", 582.660, 337.060],
    ["M9", 571.860, 337.060],
    ["M9", 679.860, 337.060],
    ["M9", 669.060, 337.060],
    ["M9", 777.060, 337.060],
    ["M9", 31.860, 387.060],
    ["M9", 21.060, 387.060],
    ["M9", 129.060, 387.060],
    ["M9", 226.260, 387.060],
    ["M9", 334.260, 387.060],
    ["M9", 323.460, 387.060],
    ["M9", 431.460, 387.060],
    ["M9", 420.660, 387.060],
    ["M9", 528.660, 387.060],
    ["M9", 625.860, 387.060],
    ["M9", 733.860, 387.060],
    ["M9", 723.060, 387.060],
    ["M9", 831.060, 387.060],
    ["M9", 820.260, 387.060],
    ["M9", 75.060, 437.060],
    ["M9", 183.060, 437.060],
    ["M9", 172.260, 437.060],
    ["M9", 280.260, 437.060],
    ["M9", 269.460, 437.060],
    ["M9", 377.460, 437.060],
    ["M9", 474.660, 437.060],
    ["M9", 582.660, 437.060],
    ["M9", 571.860, 437.060],
    ["M9", 679.860, 437.060],
    ["M9", 669.060, 437.060],
    ["M9", 777.060, 437.060],
]
