export UTILIZATION_TARGET =
export UTILIZATION_TOLERANCE =
export PIN_SIDES = pl*:bottom tm_*:top clk:top rst_n:top ts_clk:top ts_rst_n:top scan_*:left
export ORDERED_BUSES =
export MACRO_RINGS = no
