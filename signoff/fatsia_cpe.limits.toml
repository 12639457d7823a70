# Fatsia-CPE sign-off limits, taken from the implementation specification.
# The block is one flat level. Modes: func (the core clock at 1 GHz, the
# register clock at 100 MHz) and shift (scan shift, both clocks at 100 MHz).

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells. The planned size is
# corrected in the specification, not here.
cells = 100000

[limits]
# Static IR drop, each rail, as a share of the supply.
ir_drop_pct = 3.0

[routing]
# Signals on M1 to M7; the power grid on M8 and M9.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power assumptions for the static IR drop: 2 mW for each 64-bit-wide
# macro and 4 mW for each wider one at 850 MHz, scaled with the clock to the
# 1 GHz speed grade and rounded up: 2.36 mW and 4.71 mW. The memory clocks are
# gated, so a memory's Liberty power follows its activity and can fall below
# those figures. Sign-off therefore adds each macro's whole assumed power to
# its Liberty power: 75.42 mW over the 22 macros (8 x 2.36 + 4 x 2.36 +
# 8 x 4.71 + 2 x 4.71). The IR drop judged at that power can only be
# overstated.
macro_mw.fakeram_256x64 = 2.36
macro_mw.fakeregfile_128x64 = 2.36
macro_mw.fakeram_256x128 = 4.71
macro_mw.fakeram7_64x256 = 4.71

[timing]
# Longest set_max_delay on a clock-domain crossing or an asynchronous input:
# one core period.
max_delay_ns = 1.0

# Core clock: the 1 GHz speed grade (the specification's 850 MHz, 1.176 ns,
# up to release 2.0) at SS, 0.63 V, 100 C; uncertainty 35 ps setup, 10 ps hold.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

# Register port clock: 100 MHz, asynchronous to the core.
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# West edge, adjacent transport: capsule in and response out, 470 ps outside.
# The port budgets are absolute delays outside the block and do not scale
# with the core clock.
[[timing.port]]
name = ["cap_in_*", "rsp_out_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# East edge, distant backend dispatcher: command out and completion in, 590 ps outside.
[[timing.port]]
name = ["cmd_out_*", "cpl_in_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North edge, register port on reg_clk: 4 ns input and output delay.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every other port in the functional mode (clocks, resets, scan): the
# strictest functional budget.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz: 4 ns outside on every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: one command every three cycles, one completion every two,
# measured by the workload run of the testbench.
[[goal]]
figure = "bench_cmd_interval_cycles"
max = 3.0

[[goal]]
figure = "bench_cpl_interval_cycles"
max = 2.0

# Latency, worst over every run, with the output port ready throughout:
# a duplicate capsule's last beat to its response beat, and a new capsule's
# last beat to the backend port.
[[goal]]
figure = "bench_max_dup_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_new_latency_cycles"
max = 9

# Outline, fixed at the RTL freeze: about 1.5:1, taller than wide, at 56%
# utilization (die 186.192 x 272.160 um).
[[goal]]
figure = "die_area_um2"
max = 50675

# Power on the testbench's workload by Liberty alone: the sign-off power less
# the 75.42 mW of SRAM assumptions added above. Release 2.0 drew 29.3 mW so
# at 850 MHz; release 1.1, with every memory clocked in every cycle, 76.0 mW.
[[goal]]
figure = "liberty_power_mw"
value = "power_mw - 75.42"
max = 48.0
