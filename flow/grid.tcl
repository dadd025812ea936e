source $::env(FLOW_DIR)/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_grid.odb
write_def $::env(RESULTS_DIR)/2_grid.def
