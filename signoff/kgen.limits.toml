# Kanab-KGEN sign-off limits, from the specification
kind = "block"
kit = "asap7"

# about 48,000 cells are planned; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_2048x39 = 3.0, fakeram7_64x256 = 2.0, fakeram7_64x21 = 0.5 }

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# input stream, from the DMA
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# output stream, to the key store
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# control interface and interrupt
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.940]

# boundary conditions for every port and clock
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: a pivot pass of 3,072 / lanes + 12 cycles, two key columns every 256 cycles
[[goal]]
figure = "pivot_pass_excess_cycles"
value = "bench_pivot_pass_cycles - (3072 / bench_lanes + 12)"
max = 0

[[goal]]
figure = "bench_batch_cycles"
max = 256

# outline, fixed at RTL freeze: 53% utilization of the frozen netlist and the SRAMs, width to height 1.2
[[goal]]
figure = "die_area_um2"
max = 134076
