# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The reset bypass is on throughout a test.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released while it shifts. With the bypass on, a reset would otherwise
# reach every register's data input straight from its port.
set_case_analysis 1 [get_ports {rst_n presetn}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have only a typical view, so their cells carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: scan chains 0 to 14 and the test mode
set outside [at_mean_arrival clk]
set core_scan_inputs [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 5000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 5000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# clk: cache port
set cache_inputs [get_ports -filter "direction == input" cache_*]
set cache_outputs [get_ports -filter "direction == output" cache_*]
set_input_delay {*}$outside -max 500 $cache_inputs
set_input_delay {*}$outside -min 0 $cache_inputs
set_output_delay {*}$outside -max 500 $cache_outputs
set_output_delay {*}$outside -min 0 $cache_outputs

# clk: media port
set media_inputs [get_ports -filter "direction == input" media_*]
set media_outputs [get_ports -filter "direction == output" media_*]
set_input_delay {*}$outside -max 625 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max 625 $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs

# pclk: scan chain 15
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# pclk: apb port
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# clk and pclk stay asynchronous in shift, and every functional crossing goes through a synchronizer or a
# four-phase handshake, so the crossing keeps the functional bound of one core period and has no hold relation
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en is a static test control. The tester changes it only while both test clocks are stopped, between
# the last shift edge and the capture edge and back, so it has no timing relation to either clock and is an
# asynchronous input of both domains. Like a crossing it keeps a bound of one core period from the port to
# every scan enable and clock-gate test enable, and it has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
