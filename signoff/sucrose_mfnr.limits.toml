# Sucrose-MFNR merge engine: the specification's limits

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# all targets are stated at SS, 0.63 V, 100 C
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

# drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, clk divided by two, synchronous
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# pixel input from the burst aligner
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# merged output to the raw writer
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# AXI4-Lite from the subsystem fabric, on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan chains from the tester, 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one merged quad per cycle, and the fixed latency of two quad rows plus 36 cycles
[[goal]]
figure = "bench_quads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 1060

# outline: 2:1 core at 54% starting utilization of the netlist that placement starts from, the frozen netlist
# with its scan flops and ten macros (25,272 um2 + 16,236 x 0.0729 um2 = 26,456 um2) / 0.54 = 48,993 um2 of core;
# with the core height rounded up to the next 2.16 um step (315.4 x 157.7 um) and the core margin, 324.0 x 162.0 um
[[goal]]
figure = "die_area_um2"
max = 52500
