# Southport-FSA bank partition: the specification's limits

kind = "block"
kit = "asap7"

# twice the estimate of 21,000 cells
cells = 42000

[limits]
# 1.0% of the 3% per rail
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.028]

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.0

# the outline frozen with the RTL, 95.148 x 220.32 um, sized at 56% utilization
[[goal]]
figure = "die_area_um2"
min = 20962
max = 20964
