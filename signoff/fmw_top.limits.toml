# Fandango-FMW top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 4.0
fakeregfile_64x64 = 2.5

# functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: one 100 MHz test clock on every clock input
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# host store port
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

# rail flit ports, PHY adjacent
[[timing.port]]
name = "rail*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# management port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# sustained scattered-store workload, in M puts/s
[[goal]]
figure = "bench_drain_mputs_per_s"
min = 1040

# die outline at 56% top utilization: (standard cells + SRAMs) / (core outside partitions and channels)
[[goal]]
figure = "die_area_um2"
max = 53200
