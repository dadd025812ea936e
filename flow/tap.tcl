source $::env(FLOW_DIR)/open.tcl

# well taps
# rows are cut round the macros at their halo, and taps stand at most 25 um apart, inside the
# kit's 30 um reach from either side
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
global_connect

write_db $::env(RESULTS_DIR)/3_tap.odb
write_def $::env(RESULTS_DIR)/3_tap.def
