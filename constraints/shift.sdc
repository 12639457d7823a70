# clocks
# the tester runs both clocks at 100 MHz while it shifts the chains
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode
# scan_en is high while the chains shift, so every scan flop captures its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical Liberty view only, so their delay arcs carry 10% each way, and
# their setup and hold requirements are both raised by 10% (a hold check is early, so its
# factor is above one as well)
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories
set_timing_derate -early 1.10 -cell_check $memories

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# the tester loads every output alike
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# ports
# the tester allows 4 ns outside on every port; chain 7 holds the reg_clk flops and the
# other chains the clk flops, so each port is timed on the clock of the logic behind it
set core_inputs [get_ports -filter "direction == input" {cap_in_* rsp_out_* cmd_out_* cpl_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {cap_in_* rsp_out_* cmd_out_* cpl_in_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# clock domain crossings
# reg_clk to clk: the functional crossings stay asynchronous in shift and keep their bound of 1 ns
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk: the acknowledge crosses through a synchronizer and qualifies held read data, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# hold has no meaning between asynchronous clocks, as the synchronizers resolve the capture
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# hold has no meaning from clk to reg_clk either
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# the resets are asynchronous at the pins, so their bound below counts from the pin
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports reg_rst_n]
# 1 ns, under one core period, bounds each reset from its pin to the first stage of its reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# the reset synchronizers resolve the capture, so the resets have no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
