source $::env(FLOW_DIR)/open.tcl

# the outline and pins, or one corner's timing a session, so that a view carries only that
# corner's delays
if {$::env(CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
}
