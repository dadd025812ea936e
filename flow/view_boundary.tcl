# the top's routed database on the partitions' views, in one mode, as the top's sign-off times it
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/budgets.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_budgets
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(FLOW_DIR)/boundary_slack.tcl
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $::env(CTS_BALANCED_BLOCKS) [[$inst getMaster] getName]] >= 0} {
    lappend instances [$inst getName]
  }
}
boundary_slack $instances $::env(SIGNOFF_MODE) $::env(MEASURE_DIR)/boundary_view_$::env(SIGNOFF_MODE).tsv
