set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]

# fill every row gap
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/11_final.odb
write_def $::env(RESULTS_DIR)/11_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v

# timing on extracted wires
source $::env(FLOW_DIR)/budgets.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_budgets
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/final_hold_$corner.rpt
  puts [format "final: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew -setup > $reports/final_clock.rpt
report_clock_skew -hold >> $reports/final_clock.rpt
report_clock_latency >> $reports/final_clock.rpt

# limits with scan_en free, so that its tree is checked too
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_design_area > $reports/final_area.rpt
puts "final: [string trim [read [open $reports/final_area.rpt]]]"
