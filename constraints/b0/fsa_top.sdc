source constraints/fsa_top.sdc

# core and timebase clocks
# The B0 stepping follows the revised aging guidance, which doubles the hold uncertainty.
set hold_uncertainty 10
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk ts_clk}]

# design rules
# The revised aging guidance also lowers the transition limit from 160 ps.
set_max_transition 120 [current_design]
