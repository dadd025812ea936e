# Hold repair on the top pads the scan chains, which the tree's spread between neighbouring flops
# leaves short. At the default cap of 20% of the cells it stopped after 9,101 buffers with ends
# still failing.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
