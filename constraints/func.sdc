# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# scan_en is low in functional operation, so every scan flop captures its data input
set_case_analysis 0 [get_ports scan_en]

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
set_load 5 [get_ports -filter "direction == output" {cap_in_* rsp_out_* reg_*}]
set_load 10 [get_ports -filter "direction == output" {cmd_out_* cpl_in_* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# west edge, transport
set west_inputs [get_ports -filter "direction == input" {cap_in_* rsp_out_*}]
set west_outputs [get_ports -filter "direction == output" {cap_in_* rsp_out_*}]
set_input_delay {*}$core -max 470 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 470 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east edge, backend dispatcher
set east_inputs [get_ports -filter "direction == input" {cmd_out_* cpl_in_*}]
set east_outputs [get_ports -filter "direction == output" {cmd_out_* cpl_in_*}]
set_input_delay {*}$core -max 590 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 590 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# north edge, register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan ports
# chain 7 holds the reg_clk flops and the other chains the clk flops
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 590 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 590 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register_port -max 590 [get_ports {scan_in[7]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_port -max 590 [get_ports {scan_out[7]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[7]}]

# clock domain crossings
# reg_clk to clk: the request crosses through a synchronizer and qualifies held write data, so 1 ns, one core period at the 1 GHz grade, bounds it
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
# 1 ns, one core period at the 1 GHz grade, bounds each reset from its pin to the first stage of its reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# the reset synchronizers resolve the capture, so the resets have no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
