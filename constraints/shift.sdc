# Scan shift mode

source /opt/signoff/sdc.tcl

# Both clocks come from the tester at 100 MHz, in phase, so paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift with every clock gate open and both resets taken from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Transition limits, derived in the layout guide
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# Tester ports
set tester_edge [at_mean_arrival clk]
set tester_in [get_ports {rst_n presetn in_valid in_head[*] in_desc[*] out_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}]
set tester_out [get_ports {in_ready out_valid out_data[*] out_desc[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_input_delay {*}$tester_edge -max 2000 $tester_in
set_input_delay {*}$tester_edge -min 0 $tester_in
set_output_delay {*}$tester_edge -max 2000 $tester_out
set_output_delay {*}$tester_edge -min 0 $tester_out
