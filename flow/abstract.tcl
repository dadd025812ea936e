# the final database has its clock tree, so port delays count from the registers' arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]

# the outline and pins, or one corner's timing a session, so that a view carries only that
# corner's delays
if {$::env(CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
}
