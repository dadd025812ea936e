set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# violations as the router's own check reports them
detailed_route -check_only -output_drc $reports/droute_drc.rpt
set report [open $reports/droute_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "droute: $violations violations, $antennas antenna violations"

write_db $::env(RESULTS_DIR)/10_droute.odb
write_def $::env(RESULTS_DIR)/10_droute.def
