# options of the router's hold repair
# Besides the ends that miss the margin, the repair pads every end that meets it narrowly. Where
# HOLD_MISSED_ONLY is set, only the ends that miss are repaired.
set hold_repair_options {}
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
  lappend hold_repair_options -hold_missed_only
}
