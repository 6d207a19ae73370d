# Power grid of the slice
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern {^u_sensor$} -pin_pattern {^VDDS$} -power
global_connect

set_voltage_domain -power VDD -ground VSS -secondary_power VDDS

# spine and channels, M7 over everything, M8 and M9 mesh to the bumps
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET) -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET) -nets {VDD VSS}
set top_spacing [expr { $::env(PDN_TOP_PITCH) / 2 - $::env(PDN_TOP_WIDTH) }]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $top_spacing \
  -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET) -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $top_spacing \
  -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET) -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins to the M7 straps
define_pdn_grid -name tiles -macro -cells {^bfc_tile$}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Sensor: VSS and VDDS straps on M7 straight over its M5 pins, and VDDS up to
# its own bump on M8 and M9. The grid's halo cuts the core grid out of the
# keep-out on every layer that this grid uses. The pins do not repeat at one
# pitch (VSS at 7.98 and 24.012, VDDS at 15.996 and 31.98), so each net has
# its own stripe.
define_pdn_grid -name sensor -macro -instances {^u_sensor$} -halo $::env(SENSOR_HALO)
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -pitch 16.032 -offset 7.98 -nets {VSS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -pitch 15.984 -offset 15.996 -nets {VDDS}
add_pdn_stripe -grid sensor -layer M8 -width $::env(PDN_TOP_WIDTH) -pitch 16 -offset 12 -nets {VDDS}
add_pdn_stripe -grid sensor -layer M9 -width $::env(PDN_TOP_WIDTH) -pitch 15.984 -offset 15.996 -nets {VDDS}
# Each M5 strap meets the M7 strap over it in one stack of at most six rows
# of cuts, whose M6 pad stays under the deck's 0.64 um of vertical width on
# M6, with the V6 cuts 78 nm apart (the deck wants 45 nm between them). The
# stack over the whole 40 um strap had left one M6 shape 40 um tall and V6
# cuts 34 nm apart: 1 marker of M6.W.2 and 255 of V6.S.1-2-3 in the
# sign-off's drc (signoff-slice-9).
add_pdn_connect -grid sensor -layers {M5 M7} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
