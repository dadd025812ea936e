# The default price of area stopped repair at the top with some 80 ps still missing, although room
# was plentiful. A price of 20 met the period there for no more area, and moved the partitions'
# slack by a few ps.
set_opt_config -area_per_period 20 -close_reachable 1
