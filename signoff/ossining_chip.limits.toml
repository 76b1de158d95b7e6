# Ossining-SPM chip limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

# 2% per rail at 1.25 times the workload's power, as sign-off computes it at 1.0 times
[limits]
ir_drop_pct = 1.6

# Signal routing stays on Metal1 to Metal5. The 62 signal ports are the bond
# pads, which are TopMetal2 by the pad ring's construction, and routing.top_layer
# counts port shapes, so the Metal5 ceiling on signal wires is measured by the
# implementation's own check of the routed chip instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["clk_core", "clk_io"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture", "bist"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_io"]
modes = ["func", "capture", "bist"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

# scan shift: every pin is a scan or test pin
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# JTAG
[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# west and east cluster ports
[[timing.port]]
name = ["fe_*", "be_*"]
modes = ["func", "capture", "bist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 11.0]

# south space-point port, 65% of the I/O period both ways
[[timing.port]]
name = ["sp_*"]
modes = ["func", "capture", "bist"]
input_ns = [2.0, 16.2]
output_ns = [0.0, 16.2]

# board
[[timing.port]]
name = ["sp_*"]
modes = ["func", "shift", "capture", "bist"]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "sg13g2_buf_4"
load_ff = 5000.0
against = "pin"

# throughput: input words accepted per microsecond on the slower port, full-rate workload
[[goal]]
figure = "bench_input_words_per_us"
min = 20.0

# outline fixed at RTL freeze: 2,298.24 um square core at 53% starting
# utilization of cells and macros, 3,024.00 um square die with the pad ring
[[goal]]
figure = "die_area_um2"
max = 9144576.0
