# Comal-MXU base revision B0 functional mode

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take twice the derate. The A banks are single-port 128x64s.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold scan shift off, so capture through the functional data pins is timed.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the SRAM chip enables follow their functional logic.
set_case_analysis 0 [get_ports scan_mode]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# core reset
set_input_delay {*}$core_clock -max 455 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# fill port
set_input_delay {*}$core_clock -max 400 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_ready]

# result port
set_input_delay {*}$core_clock -max 400 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 445 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave and fabric reset
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# scan controls
set_input_delay {*}$core_clock -max 455 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode}]

# core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                                 scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 455 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 455 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# fabric scan chain
set_input_delay {*}$fabric_clock -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[15]}]

# core to fabric crossings
# The clocks are asynchronous. Every path from clk to hclk ends at the first stage of a two-flop synchronizer
# (Gray read pointer, Gray tile count, busy level, reset handshake), so it is bounded to one core clock period,
# within which a Gray pointer changes only once, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# fabric to core crossings
# Every path from hclk to clk ends at a synchronizer's first stage (Gray write pointer, reset handshake), or reads
# a descriptor entry that is held from before its pointer is synchronized, so it is bounded to one core clock
# period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
