# Hold repair on the top pads the scan chains, which the tree's spread between neighbouring flops
# leaves short. At the default cap of 20% of the cells it stopped after 9,101 buffers with ends
# still failing.
source $::env(FLOW_DIR)/eco_cells.tcl
set block [ord::get_db_block]
set before [cell_places $block]

# The link inputs reach the pins of their banks straight above and keep about 14 ps of hold slack
# without a buffer. Repaired to the top's margin, all 680 or so of them took a buffer, so they are
# repaired to the partitions' margin. Their minimum input delay is raised by the difference for
# the repair, and the constraints are read again after it.
set link_inputs [get_ports -filter "direction == input" pl*]
set_input_delay {*}[at_mean_arrival clk] -min [expr {$::env(HOLD_SLACK_MARGIN) - $::env(LINK_HOLD_MARGIN)}] $link_inputs
source $::env(HOLD_OPTIONS_TCL)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
  {*}$hold_repair_options
read_budgets

# The new buffers go to their nets, and those of the link inputs join the port strip. Left where
# the repair put them, the legalizer took them out of the strip into the channels between the
# banks, 50 um from their nets, and the slew buffers that followed cost the link paths 30 to 60 ps
# of setup.
set added [added_cells $block $before [cell_places $block]]
place_new_cells $added
puts "groute: [llength $added] hold buffers, [join_regions $block $added] join a placement region"
