# Comal-MXU base revision B0 scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Scan enable is left free and timed as an input within the shift budget, so its tree to every scan flop and clock
# gate, and the capture edge that follows the last shift, are checked at the shift clock.
# Hold test mode on, so the SRAM chip enables stay low while the chains shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# core ports
set core_inputs [get_ports {rst_n fill_valid fill_data[*] res_ready scan_en scan_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                            scan_in[14]}]
set core_outputs [get_ports {fill_ready res_valid res_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$fabric_clock -max 4000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 4000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# clock relation
# Both clocks come from one tester clock in this mode, in phase, so paths between them, scan enable's into the
# fabric chain among them, are timed as single-cycle paths at the shift period, hold included.
