set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/budgets.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
set_propagated_clock [all_clocks]

# the extraction that sign-off makes, read before and after the budgets as in the ECO stage
read_spef $::env(SPEF_FILE)
read_budgets
read_spef $::env(SPEF_FILE)

foreach corner {slow fast} {
  puts [format "final_timing: %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(RESULTS_DIR)/reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(RESULTS_DIR)/reports/final_hold_$corner.rpt
}

# slew with scan_en free, so that its buffer tree is held to the limit as well
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  puts "final_timing: [llength [slew_nets [ord::get_db_block] $corner]] nets over the transition limit at $corner"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/final_limits.rpt
