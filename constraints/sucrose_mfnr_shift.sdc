# test clock
# The tester drives the same shift clock into both clock ports, so aclk follows clk as it does in func mode.
create_clock -name clk -period 5000 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_ports aclk]

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC keeps the clk and aclk ports aligned only within 20 ps, so paths between the two clocks carry 20 ps more.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 50 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
# Chain 7 runs on aclk and the other seven on clk.
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 2000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$axi_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]

# scan enable
# The tester changes scan_en within the scan ports' budget after a test clock edge. It is left free, so that the
# last shift and the capture are timed as well as the shift itself.
set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# functional ports
# The functional interfaces keep their own budgets while the chains shift.
set_input_delay {*}$core_clock -max 400 [get_ports {in_* rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_* rst_n}]
set_output_delay {*}$core_clock -max 450 [get_ports out_*]
set_output_delay {*}$core_clock -min 0 [get_ports out_*]
set_input_delay {*}$axi_clock -max 1100 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_clock -max 1100 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_clock -min 0 [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_clock -max 400 [get_ports aresetn]
set_input_delay {*}$axi_clock -min 0 [get_ports aresetn]
