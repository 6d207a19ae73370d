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
# that script's build/bfc_slice/bumps.toml of slice-route-18, copied in; make check-bumps fails when they differ.
[power]
volts.VDDS = 0.7
sources.VDDS = [
    ["M9", 422.748, 198.368],
]
sources.VDD = [
    ["M9", 28.860, 39.380],
    ["M9", 22.860, 39.380],
    ["M9", 130.860, 39.380],
    ["M9", 124.860, 39.380],
    ["M9", 118.860, 39.380],
    ["M9", 232.860, 39.380],
    ["M9", 226.860, 39.380],
    ["M9", 220.860, 39.380],
    ["M9", 328.860, 39.380],
    ["M9", 322.860, 39.380],
    ["M9", 430.860, 39.380],
    ["M9", 424.860, 39.380],
    ["M9", 418.860, 39.380],
    ["M9", 532.860, 39.380],
    ["M9", 526.860, 39.380],
    ["M9", 520.860, 39.380],
    ["M9", 628.860, 39.380],
    ["M9", 622.860, 39.380],
    ["M9", 730.860, 39.380],
    ["M9", 724.860, 39.380],
    ["M9", 718.860, 39.380],
    ["M9", 832.860, 39.380],
    ["M9", 826.860, 39.380],
    ["M9", 820.860, 39.380],
    ["M9", 82.860, 89.380],
    ["M9", 76.860, 89.380],
    ["M9", 70.860, 89.380],
    ["M9", 178.860, 89.380],
    ["M9", 172.860, 89.380],
    ["M9", 280.860, 89.380],
    ["M9", 274.860, 89.380],
    ["M9", 268.860, 89.380],
    ["M9", 382.860, 89.380],
    ["M9", 376.860, 89.380],
    ["M9", 370.860, 89.380],
    ["M9", 478.860, 89.380],
    ["M9", 472.860, 89.380],
    ["M9", 580.860, 89.380],
    ["M9", 574.860, 89.380],
    ["M9", 568.860, 89.380],
    ["M9", 682.860, 89.380],
    ["M9", 676.860, 89.380],
    ["M9", 670.860, 89.380],
    ["M9", 778.860, 89.380],
    ["M9", 772.860, 89.380],
    ["M9", 28.860, 139.380],
    ["M9", 22.860, 139.380],
    ["M9", 130.860, 139.380],
    ["M9", 124.860, 139.380],
    ["M9", 118.860, 139.380],
    ["M9", 232.860, 139.380],
    ["M9", 226.860, 139.380],
    ["M9", 220.860, 139.380],
    ["M9", 328.860, 139.380],
    ["M9", 322.860, 139.380],
    ["M9", 430.860, 139.380],
    ["M9", 424.860, 139.380],
    ["M9", 418.860, 139.380],
    ["M9", 532.860, 139.380],
    ["M9", 526.860, 139.380],
    ["M9", 520.860, 139.380],
    ["M9", 628.860, 139.380],
    ["M9", 622.860, 139.380],
    ["M9", 730.860, 139.380],
    ["M9", 724.860, 139.380],
    ["M9", 718.860, 139.380],
    ["M9", 832.860, 139.380],
    ["M9", 826.860, 139.380],
    ["M9", 820.860, 139.380],
    ["M9", 82.860, 189.380],
    ["M9", 76.860, 189.380],
    ["M9", 70.860, 189.380],
    ["M9", 178.860, 189.380],
    ["M9", 172.860, 189.380],
    ["M9", 280.860, 189.380],
    ["M9", 274.860, 189.380],
    ["M9", 268.860, 189.380],
    ["M9", 382.860, 189.380],
    ["M9", 376.860, 189.380],
    ["M9", 370.860, 189.380],
    ["M9", 478.860, 189.380],
    ["M9", 472.860, 189.380],
    ["M9", 580.860, 189.380],
    ["M9", 574.860, 189.380],
    ["M9", 568.860, 189.380],
    ["M9", 682.860, 189.380],
    ["M9", 676.860, 189.380],
    ["M9", 670.860, 189.380],
    ["M9", 778.860, 189.380],
    ["M9", 772.860, 189.380],
    ["M9", 28.860, 239.380],
    ["M9", 22.860, 239.380],
    ["M9", 130.860, 239.380],
    ["M9", 124.860, 239.380],
    ["M9", 118.860, 239.380],
    ["M9", 232.860, 239.380],
    ["M9", 226.860, 239.380],
    ["M9", 220.860, 239.380],
    ["M9", 328.860, 239.380],
    ["M9", 322.860, 239.380],
    ["M9", 430.860, 239.380],
    ["M9", 424.860, 239.380],
    ["M9", 418.860, 239.380],
    ["M9", 532.860, 239.380],
    ["M9", 526.860, 239.380],
    ["M9", 520.860, 239.380],
    ["M9", 628.860, 239.380],
    ["M9", 622.860, 239.380],
    ["M9", 730.860, 239.380],
    ["M9", 724.860, 239.380],
    ["M9", 718.860, 239.380],
    ["M9", 832.860, 239.380],
    ["M9", 826.860, 239.380],
    ["M9", 820.860, 239.380],
    ["M9", 82.860, 289.380],
    ["M9", 76.860, 289.380],
    ["M9", 70.860, 289.380],
    ["M9", 178.860, 289.380],
    ["M9", 172.860, 289.380],
    ["M9", 280.860, 289.380],
    ["M9", 274.860, 289.380],
    ["M9", 268.860, 289.380],
    ["M9", 382.860, 289.380],
    ["M9", 376.860, 289.380],
    ["M9", 370.860, 289.380],
    ["M9", 478.860, 289.380],
    ["M9", 472.860, 289.380],
    ["M9", 580.860, 289.380],
    ["M9", 574.860, 289.380],
    ["M9", 568.860, 289.380],
    ["M9", 682.860, 289.380],
    ["M9", 676.860, 289.380],
    ["M9", 670.860, 289.380],
    ["M9", 778.860, 289.380],
    ["M9", 772.860, 289.380],
    ["M9", 28.860, 339.380],
    ["M9", 22.860, 339.380],
    ["M9", 130.860, 339.380],
    ["M9", 124.860, 339.380],
    ["M9", 118.860, 339.380],
    ["M9", 232.860, 339.380],
    ["M9", 226.860, 339.380],
    ["M9", 220.860, 339.380],
    ["M9", 328.860, 339.380],
    ["M9", 322.860, 339.380],
    ["M9", 430.860, 339.380],
    ["M9", 424.860, 339.380],
    ["M9", 418.860, 339.380],
    ["M9", 532.860, 339.380],
    ["M9", 526.860, 339.380],
    ["M9", 520.860, 339.380],
    ["M9", 628.860, 339.380],
    ["M9", 622.860, 339.380],
    ["M9", 730.860, 339.380],
    ["M9", 724.860, 339.380],
    ["M9", 718.860, 339.380],
    ["M9", 832.860, 339.380],
    ["M9", 826.860, 339.380],
    ["M9", 820.860, 339.380],
    ["M9", 82.860, 389.380],
    ["M9", 76.860, 389.380],
    ["M9", 70.860, 389.380],
    ["M9", 178.860, 389.380],
    ["M9", 172.860, 389.380],
    ["M9", 280.860, 389.380],
    ["M9", 274.860, 389.380],
    ["M9", 268.860, 389.380],
    ["M9", 382.860, 389.380],
    ["M9", 376.860, 389.380],
    ["M9", 370.860, 389.380],
    ["M9", 478.860, 389.380],
    ["M9", 472.860, 389.380],
    ["M9", 580.860, 389.380],
    ["M9", 574.860, 389.380],
    ["M9", 568.860, 389.380],
    ["M9", 682.860, 389.380],
    ["M9", 676.860, 389.380],
    ["M9", 670.860, 389.380],
    ["M9", 778.860, 389.380],
    ["M9", 772.860, 389.380],
]
sources.VSS = [
    ["M9", 79.860, 39.380],
    ["M9", 73.860, 39.380],
    ["M9", 181.860, 39.380],
    ["M9", 175.860, 39.380],
    ["M9", 169.860, 39.380],
    ["M9", 283.860, 39.380],
    ["M9", 277.860, 39.380],
    ["M9", 271.860, 39.380],
    ["M9", 379.860, 39.380],
    ["M9", 373.860, 39.380],
    ["M9", 481.860, 39.380],
    ["M9", 475.860, 39.380],
    ["M9", 469.860, 39.380],
    ["M9", 583.860, 39.380],
    ["M9", 577.860, 39.380],
    ["M9", 571.860, 39.380],
    ["M9", 679.860, 39.380],
    ["M9", 673.860, 39.380],
    ["M9", 781.860, 39.380],
    ["M9", 775.860, 39.380],
    ["M9", 769.860, 39.380],
    ["M9", 31.860, 89.380],
    ["M9", 25.860, 89.380],
    ["M9", 19.860, 89.380],
    ["M9", 133.860, 89.380],
    ["M9", 127.860, 89.380],
    ["M9", 121.860, 89.380],
    ["M9", 229.860, 89.380],
    ["M9", 223.860, 89.380],
    ["M9", 331.860, 89.380],
    ["M9", 325.860, 89.380],
    ["M9", 319.860, 89.380],
    ["M9", 433.860, 89.380],
    ["M9", 427.860, 89.380],
    ["M9", 421.860, 89.380],
    ["M9", 529.860, 89.380],
    ["M9", 523.860, 89.380],
    ["M9", 631.860, 89.380],
    ["M9", 625.860, 89.380],
    ["M9", 619.860, 89.380],
    ["M9", 733.860, 89.380],
    ["M9", 727.860, 89.380],
    ["M9", 721.860, 89.380],
    ["M9", 829.860, 89.380],
    ["M9", 823.860, 89.380],
    ["M9", 79.860, 139.380],
    ["M9", 73.860, 139.380],
    ["M9", 181.860, 139.380],
    ["M9", 175.860, 139.380],
    ["M9", 169.860, 139.380],
    ["M9", 283.860, 139.380],
    ["M9", 277.860, 139.380],
    ["M9", 271.860, 139.380],
    ["M9", 379.860, 139.380],
    ["M9", 373.860, 139.380],
    ["M9", 481.860, 139.380],
    ["M9", 475.860, 139.380],
    ["M9", 469.860, 139.380],
    ["M9", 583.860, 139.380],
    ["M9", 577.860, 139.380],
    ["M9", 571.860, 139.380],
    ["M9", 679.860, 139.380],
    ["M9", 673.860, 139.380],
    ["M9", 781.860, 139.380],
    ["M9", 775.860, 139.380],
    ["M9", 769.860, 139.380],
    ["M9", 31.860, 189.380],
    ["M9", 25.860, 189.380],
    ["M9", 19.860, 189.380],
    ["M9", 133.860, 189.380],
    ["M9", 127.860, 189.380],
    ["M9", 121.860, 189.380],
    ["M9", 229.860, 189.380],
    ["M9", 223.860, 189.380],
    ["M9", 331.860, 189.380],
    ["M9", 325.860, 189.380],
    ["M9", 319.860, 189.380],
    ["M9", 529.860, 189.380],
    ["M9", 523.860, 189.380],
    ["M9", 631.860, 189.380],
    ["M9", 625.860, 189.380],
    ["M9", 619.860, 189.380],
    ["M9", 733.860, 189.380],
    ["M9", 727.860, 189.380],
    ["M9", 721.860, 189.380],
    ["M9", 829.860, 189.380],
    ["M9", 823.860, 189.380],
    ["M9", 79.860, 239.380],
    ["M9", 73.860, 239.380],
    ["M9", 181.860, 239.380],
    ["M9", 175.860, 239.380],
    ["M9", 169.860, 239.380],
    ["M9", 283.860, 239.380],
    ["M9", 277.860, 239.380],
    ["M9", 271.860, 239.380],
    ["M9", 379.860, 239.380],
    ["M9", 373.860, 239.380],
    ["M9", 481.860, 239.380],
    ["M9", 475.860, 239.380],
    ["M9", 469.860, 239.380],
    ["M9", 583.860, 239.380],
    ["M9", 577.860, 239.380],
    ["M9", 571.860, 239.380],
    ["M9", 679.860, 239.380],
    ["M9", 673.860, 239.380],
    ["M9", 781.860, 239.380],
    ["M9", 775.860, 239.380],
    ["M9", 769.860, 239.380],
    ["M9", 31.860, 289.380],
    ["M9", 25.860, 289.380],
    ["M9", 19.860, 289.380],
    ["M9", 133.860, 289.380],
    ["M9", 127.860, 289.380],
    ["M9", 121.860, 289.380],
    ["M9", 229.860, 289.380],
    ["M9", 223.860, 289.380],
    ["M9", 331.860, 289.380],
    ["M9", 325.860, 289.380],
    ["M9", 319.860, 289.380],
    ["M9", 433.860, 289.380],
    ["M9", 427.860, 289.380],
    ["M9", 421.860, 289.380],
    ["M9", 529.860, 289.380],
    ["M9", 523.860, 289.380],
    ["M9", 631.860, 289.380],
    ["M9", 625.860, 289.380],
    ["M9", 619.860, 289.380],
    ["M9", 733.860, 289.380],
    ["M9", 727.860, 289.380],
    ["M9", 721.860, 289.380],
    ["M9", 829.860, 289.380],
    ["M9", 823.860, 289.380],
    ["M9", 79.860, 339.380],
    ["M9", 73.860, 339.380],
    ["M9", 181.860, 339.380],
    ["M9", 175.860, 339.380],
    ["M9", 169.860, 339.380],
    ["M9", 283.860, 339.380],
    ["M9", 277.860, 339.380],
    ["M9", 271.860, 339.380],
    ["M9", 379.860, 339.380],
    ["M9", 373.860, 339.380],
    ["M9", 481.860, 339.380],
    ["M9", 475.860, 339.380],
    ["M9", 469.860, 339.380],
    ["M9", 583.860, 339.380],
    ["M9", 577.860, 339.380],
    ["M9", 571.860, 339.380],
    ["M9", 679.860, 339.380],
    ["M9", 673.860, 339.380],
    ["M9", 781.860, 339.380],
    ["M9", 775.860, 339.380],
    ["M9", 769.860, 339.380],
    ["M9", 31.860, 389.380],
    ["M9", 25.860, 389.380],
    ["M9", 19.860, 389.380],
    ["M9", 133.860, 389.380],
    ["M9", 127.860, 389.380],
    ["M9", 121.860, 389.380],
    ["M9", 229.860, 389.380],
    ["M9", 223.860, 389.380],
    ["M9", 331.860, 389.380],
    ["M9", 325.860, 389.380],
    ["M9", 319.860, 389.380],
    ["M9", 433.860, 389.380],
    ["M9", 427.860, 389.380],
    ["M9", 421.860, 389.380],
    ["M9", 529.860, 389.380],
    ["M9", 523.860, 389.380],
    ["M9", 631.860, 389.380],
    ["M9", 625.860, 389.380],
    ["M9", 619.860, 389.380],
    ["M9", 733.860, 389.380],
    ["M9", 727.860, 389.380],
    ["M9", 721.860, 389.380],
    ["M9", 829.860, 389.380],
    ["M9", 823.860, 389.380],
]
