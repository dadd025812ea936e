# Southport-FSA reorder partition: the specification's limits

kind = "block"
kit = "asap7"

# twice the estimate of 20,000 cells at a window of 16 slots
cells = 40000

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
fakeregfile_128x64 = 2.0

# the outline frozen with the RTL, 202.554 x 54.0 um, sized at 56% utilization
[[goal]]
figure = "die_area_um2"
min = 10937
max = 10939
