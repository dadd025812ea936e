# Southport-FSA top level: the specification's limits

kind = "block"
kit = "asap7"

# twice the top's own estimate of 13,000 cells
cells = 26000

[limits]
# 3% per rail, shared as 1.9% at the top and 1.0% in each partition
ir_drop_pct = 1.9

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = "ts_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.028]

# plane links
[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# traffic manager
[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 2.0

# one 512-bit beat per cycle at egress
[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 950

# last link beat to first egress beat, in-order frame, no contention
[[goal]]
figure = "bench_eg_latency_cycles"
max = 24

# the outline frozen with the RTL, 412.56 x 324.0 um, from the partitions at 56% utilization
[[goal]]
figure = "die_area_um2"
min = 133668
max = 133671
