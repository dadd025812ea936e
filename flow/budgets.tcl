# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick from the arrivals that the timer has while they are read. They are read again once wires
# are estimated or extracted, as sign-off reads them on its extracted wires. Picked on arrivals
# without wires, the reorder engine's worst input read 5 ps better in the flow than at sign-off.
proc read_budgets {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
