foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the kit's via resistances, which need a library's units
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
source $::env(SET_RC_TCL)

# one rule set serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
