# Fandango-FMW port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# scan shift: one 100 MHz test clock on every clock input
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# die outline at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5380
