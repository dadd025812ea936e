set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(PRE_RESIZE_TCL)]} {
  source $::env(PRE_RESIZE_TCL)
}

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/budgets.tcl
read_budgets
estimate_parasitics -global_routing

# repair on the routes, which then follow the changed cells
# scan_en is freed for the limits, and for hold so that the shift paths are repaired too
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_DIR)/vt_cap.tcl
repair_setup_capped groute $::env(SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "groute: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

write_db $::env(RESULTS_DIR)/9_groute.odb
write_def $::env(RESULTS_DIR)/9_groute.def
