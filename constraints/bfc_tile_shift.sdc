# bfc_tile scan shift constraints, in ps and fF
set_units -time ps -capacitance fF
set period 10000

# Shift
# The tester holds scan enable high for the whole shift, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test clock
create_clock -name clk_test -period $period [get_ports clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# Drivers and loads
set inputs [get_ports {clk_core rst_core_n scan_en scan_in* key_* req_pop bank_* cfg_load cfg_write cfg_mem* cfg_row* cfg_part* cfg_wdata*}]
set outputs [get_ports {scan_out* req_push_* req_data* res_* cfg_rdata* cfg_init_done}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 15 $outputs

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs come with a typical view only, so their delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Port budgets, 30% of the test clock on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]
set timed_inputs [get_ports {rst_core_n scan_in* key_* req_pop bank_* cfg_load cfg_write cfg_mem* cfg_row* cfg_part* cfg_wdata*}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $timed_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# The mission inputs and the reset come from slice registers in shift too,
# with the same least delay as in func, 10% of the core clock's period.
set_input_delay {*}$outside -min 67.2 [get_ports {rst_core_n key_* req_pop bank_* cfg_load cfg_write cfg_mem* cfg_row* cfg_part* cfg_wdata*}]
set_output_delay {*}$outside -max [expr {0.30 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
