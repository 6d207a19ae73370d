# bfc_tile mission constraints, in ps and fF
set_units -time ps -capacitance fF
set period 672

# Core clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Drivers and loads
set data_inputs [get_ports {rst_core_n scan_en scan_in* key_* req_pop bank_* cfg_load cfg_write cfg_mem* cfg_row* cfg_part* cfg_wdata*}]
set outputs [get_ports {scan_out* req_push_* req_data* res_* cfg_rdata* cfg_init_done}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# Each output drives a slice repeater through some 50 um of wire, about 15 fF
# in the slice's placement, so the tile sizes its output drivers for that.
set_load 15 $outputs

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs come with a typical view only, so their delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Port budgets against the mean clock arrival
# Every input comes from a slice register, and the slice's hold check against
# the tile's view holds each input to what the tile needs. So the tile takes
# 10% of the period as the least input delay, rather than padding every input
# for hold against zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Keys from the transport register
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports key_*]
set_input_delay {*}$outside -min [expr {0.10 * $period}] [get_ports key_*]

# Request queue and allocator
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports req_pop]
set_input_delay {*}$outside -min [expr {0.10 * $period}] [get_ports req_pop]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports req_push_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports req_data*]
set_output_delay {*}$outside -min 0 [get_ports {req_push_* req_data*}]

# Request crossbar
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports bank_*]
set_input_delay {*}$outside -min [expr {0.10 * $period}] [get_ports bank_*]

# Bank results
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Table access
set cfg_inputs [get_ports {cfg_load cfg_write cfg_mem* cfg_row* cfg_part* cfg_wdata*}]
set_input_delay {*}$outside -max [expr {0.80 * $period}] $cfg_inputs
set_input_delay {*}$outside -min [expr {0.10 * $period}] $cfg_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {cfg_rdata* cfg_init_done}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata* cfg_init_done}]

# Reset from the slice's distribution register
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports rst_core_n]
set_input_delay {*}$outside -min [expr {0.10 * $period}] [get_ports rst_core_n]

# Scan ports
# Here the chains are timed at the core clock with nothing outside, so that the flow repairs hold at the scan ports.
# The func mode cuts these paths and the shift mode times them at the test clock.
set_input_delay {*}$outside 0 [get_ports scan_in*]
set_output_delay {*}$outside 0 [get_ports scan_out*]
