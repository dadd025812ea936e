# partition utilization, and the growth that repair buffers may add
export UTILIZATION_TARGET = 56
export UTILIZATION_TOLERANCE = 5
export PIN_SIDES = pl_*:bottom rd_*:top arr_*:top rel_*:top cfg_*:top clk:top rst_n:top scan_*:left
export ORDERED_BUSES = rd_data
export MACRO_RINGS = yes
