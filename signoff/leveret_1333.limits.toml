# Leveret-LPM 1.333 GHz speed grade: limits from the specification
# Same block, outline, pins, function and latency as the 1.125 GHz grade; the core clock
# is 750 ps. The parser budgets are 65% of the core period and move with it; the result,
# ring and scan-shift budgets are absolute and stay as in the 1.125 GHz grade.
kind = "block"
kit = "asap7"
cells = 72000  # twice the corrected estimate of 36,000 cells at 36 entries

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro taken as read every cycle: 2.5 mW at 1.125 GHz is 2.22 pJ a read,
# 2.963 mW at 1.333 GHz, rounded up
[power]
macro_mw.fakeram7_128x64 = 2.97

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Parser interface, west edge: 65% of the core period (487.5 ps at 750 ps)
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Result interface, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Throughput and latency from the bench
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# The same frozen outline: die 250.128 x 127.44 um
[[goal]]
figure = "die_area_um2"
min = 31870.0
max = 31880.0
