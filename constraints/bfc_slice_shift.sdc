# bfc_slice scan shift constraints, in ps and fF
set_units -time ps -capacitance fF
set period 10000

# Shift
# The tester holds both scan controls high for the whole shift. scan_en makes every register take its scan input,
# and scan_mode holds the reset synchronizers inactive and temp_alarm at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Test clocks
# The tester drives one 10 ns clock into both clock pins. The chip's clock
# distribution brings each pin's clock to its own registers at the tester's
# edge, as it does in function (doc/integration.rst): the core's registers sit
# about 600 ps into the slice's tree and the fabric's about 250 ps, so one
# reference for both would measure the fabric's ports against the core's
# registers. Each pin therefore carries its own test clock, with the same
# period and edges, and each port counts from the mean arrival at the
# registers of its own clock, as in function. The scan chains keep to one
# clock each (chains 16 and 17 hold the fabric's registers).
create_clock -name clk_test_core -period $period [get_ports clk_core]
create_clock -name clk_test_fabric -period $period [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks {clk_test_core clk_test_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_test_core clk_test_fabric}]

# Drivers and loads
set data_inputs [get_ports {key_valid* key_data* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in*}]
set outputs [get_ports {key_ready* res_* ahb_hreadyout ahb_hresp ahb_hrdata* temp_alarm scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fabric rst_core_n rst_fabric_n scan_en scan_mode}]
set_load 3 $outputs

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, 30% of the test clock on every port, from the mean arrival of
# the port's own clock: the AHB-Lite ports, temp_alarm and chains 16 and 17 on
# the fabric's, all others on the core's
source /opt/signoff/sdc.tcl
set fabric_ports [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata* temp_alarm scan_in[16] scan_in[17] scan_out[16] scan_out[17]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[16] scan_in[17]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* temp_alarm scan_out[16] scan_out[17]}]
set core_inputs [get_ports {key_valid* key_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {key_ready* res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set core_outside [at_mean_arrival clk_test_core]
set fabric_outside [at_mean_arrival clk_test_fabric]
set_input_delay {*}$core_outside -max [expr {0.30 * $period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.30 * $period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max [expr {0.30 * $period}] $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max [expr {0.30 * $period}] $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Reset pins
# The reset pins stay asynchronous to the tester's clock, so they get a bound of the same 30% in place of a budget,
# and no hold check.
set_max_delay [expr {0.30 * $period}] -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Functional crossings
# While shifting, the D inputs of the crossing registers are not captured, but the scan flops' unconditional check
# arcs still time them from one clock tree to the other. Their hold checks are cut, and the test period covers setup.
set crossing_data [get_pins {u_table_engine.u_request_sync.first_stage*/D u_table_engine.tile[*/D u_table_engine.cfg_write*/D u_table_engine.cfg_mem*/D u_table_engine.cfg_row*/D u_table_engine.cfg_part*/D u_table_engine.cfg_wdata*/D u_regs.u_ack_sync.first_stage*/D u_regs.u_core_up_sync.first_stage*/D u_regs.u_clear_done_sync.first_stage*/D u_regs.table_rdata*/D}]
set_false_path -hold -to $crossing_data
