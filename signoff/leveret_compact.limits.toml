# Leveret-LPM area-reduced derivative at 1.125 GHz: limits from the specification
# The same block, function, clocks, port budgets and latency as the 1.125 GHz grade, in a
# smaller outline of its own, held below as it was fixed for release 1.5.
kind = "block"
kit = "asap7"
cells = 72000  # twice the corrected estimate of 36,000 cells at 36 entries

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro taken as read every cycle
[power]
macro_mw.fakeram7_128x64 = 2.5

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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

# Parser interface, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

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

# Outline: at most 80% of release 1.0's die, and the die that release 1.5 fixed,
# 223.56 x 113.94 um
[[goal]]
figure = "die_area_um2"
max = 25500.0

[[goal]]
figure = "die_area_um2"
min = 25467.4
max = 25477.4
