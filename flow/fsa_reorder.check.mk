# partition utilization, and the growth that repair buffers may add
export UTILIZATION_TARGET = 56
export UTILIZATION_TOLERANCE = 5
export PIN_SIDES = arr*:bottom rel*:bottom ord_*:bottom cfg_*:top clk:top rst_n:top scan_*:left
export ORDERED_BUSES =
export MACRO_RINGS = yes
