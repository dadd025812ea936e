source $::env(FLOW_DIR)/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_detail.odb
write_def $::env(RESULTS_DIR)/7_detail.def
