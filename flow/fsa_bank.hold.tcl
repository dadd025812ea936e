# Sign-off holds scan_en constant in every mode, so its paths are left out of hold repair. Left in,
# they were the worst hold ends, and the setup repair that follows hold repair then worked on the
# scan enable pin of every register and lost 47 ps of setup elsewhere.
set_false_path -from [get_ports scan_en]

# Input ports are repaired with HOLD_INPUT_MARGIN more than the rest. Sign-off reads their hold up
# to 10 ps worse than the flow, because it picks the register that their budgets count from on
# extracted wires, and the B0 stepping adds 5 ps of hold uncertainty. Their hold budget is lowered
# for the repair alone and then set back to the constraints' value of 0.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set_input_delay {*}$::reference -min [expr {-$::env(HOLD_INPUT_MARGIN)}] $inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_input_delay {*}$::reference -min 0 $inputs
unset_path_exceptions -from [get_ports scan_en]
