# the final database has its clock tree, so port delays count from the registers' arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT_SDC)
