# Functional mode, 1.2 GHz grade

source /opt/signoff/sdc.tcl

# Core clock, 1.2 GHz (release 3.0)
create_clock -name clk -period 833 [get_ports clk]

# APB clock, 100 MHz
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan and test controls are held off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Ingress, the parser abuts the block
set core_edge [at_mean_arrival clk]
set ingress_in [get_ports {in_valid in_head[*] in_desc[*]}]
set_input_delay {*}$core_edge -max 320 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 320 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Egress, the deparser sits across the pipeline
set egress_out [get_ports {out_valid out_data[*] out_desc[*]}]
set_input_delay {*}$core_edge -max 450 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 450 $egress_out
set_output_delay {*}$core_edge -min 0 $egress_out

# APB
set apb_edge [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Scan ports
# The chains are also timed in this mode with scan_en low. They carry no functional data, so the ports
# keep 180 ps outside, as in the 1.1 GHz grade, and the chain ends may lie far from the east leg.
set_input_delay {*}$core_edge -max 180 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 180 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous at the pins and enter through their own synchronizers. The bound keeps the wire to
# the first stage within one period of its clock, and the hold check is meaningless for an asynchronous edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
# The table-write request, acknowledge and staged entry cross between pclk and clk through synchronizers and a
# capture that waits for the synchronized request. One core period bounds each crossing wire, and hold is not
# checked because the two clocks have no fixed phase.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
