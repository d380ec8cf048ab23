# Leveret-LPM large-table derivative at 1.125 GHz: limits from the specification
# 256 buckets behind a 256-entry root table, in 24 fakeram_256x64, with the clocks, port
# budgets and latency of the 1.125 GHz grade, and the outline that its floorplan fixed.
kind = "block"
kit = "asap7"
cells = 102000  # twice the estimate of 51,000 cells after layout, 256 buckets of 36 entries

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro taken as read every cycle, at the specification's 2.5 mW a macro
[power]
macro_mw.fakeram_256x64 = 2.5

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

# The same latency as the base part, so that the adjacency block's schedule holds for both
[[goal]]
figure = "bench_min_latency_cycles"
min = 11

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline: the die that the derivative's floorplan fixed at 2:1 and 48% starting utilization,
# 336.528 x 170.64 um, held within 5 um2
[[goal]]
figure = "die_area_um2"
min = 57420.1
max = 57430.1
