set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/vt_cap.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# timing on the routed wires
# The router's own extraction is used here. With sign-off's extraction read from a SPEF, the
# repair took the database for an unrouted one and resized 22,183 cells of the top.
source $::env(FLOW_DIR)/budgets.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_budgets
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_slack "routed database"

# Only the last misses are repaired here. Every other wire stays: the fillers go, the global
# router starts incrementally, and only the nets on new, resized, moved or removed cells lose
# their wires before the detailed router reconnects them.
# The margins cover the change in the rerouted wires: at a margin of 5 ps a reorder miss of
# -6.5 ps came out at +1.5 ps once routed, and at 12 ps at +9.9 ps. A second round runs when the
# rerouted wires leave less than half the setup margin, a hold miss or a slew miss: at the top
# the first round's slew buffers took setup from +11.6 ps in the repair to -0.4 ps once routed.
set setup_margin 12
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 5
# Where HOLD_MISSED_ONLY is set, the ECO repairs only the ends that miss the hold margin, as the
# repair on global routes does. Without it the top's ECO padded 3,661 ends that met the margin
# narrowly with 3,654 buffers, which took the top's hold buffers to 10.7% of the cell area.
set hold_repair_options {}
if {[info exists ::env(HOLD_OPTIONS_TCL)]} {
  source $::env(HOLD_OPTIONS_TCL)
}
set max_rounds 2
remove_fillers

# partitions' clock pins, aligned on the extracted wires before the repair (see align.tcl)
if {[info exists ::env(CTS_TRIM_TCL)]} {
  source $::env(CTS_TRIM_TCL)
  source $::env(FLOW_DIR)/align.tcl
  set aligned [align_partitions $block]
}

set round 0
set open 1
while {$open && $round < $max_rounds} {
  incr round
  set before [cell_places $block]
  global_route -start_incremental

  # Slew is repaired on the extracted wires to the flow's own margin, with scan_en free so that
  # its buffer tree is held to the limit as well.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_setup_routed "eco: round $round" $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

  set after [cell_places $block]
  set added_cells [added_cells $block $before $after]
  place_new_cells $added_cells
  puts "eco: round $round, [join_regions $block $added_cells] new cells join a placement region"
  legalize_changed $block $before $after
  set after [cell_places $block]

  set removed [llength [lmap name [dict keys $before] {
    if {[dict exists $after $name]} continue
    set name
  }]]
  set touched [touched_nets $before $after]
  set rewired [unroute_nets $block $touched]
  puts "eco: round $round, [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed, $rewired nets rerouted"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  detailed_route -check_only -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt
  set report [open $::env(RESULTS_DIR)/reports/eco_drc.rpt]
  puts "eco: round $round, [regexp -all -line {^violation type} [read $report]] router violations"
  close $report

  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  read_budgets
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_slack "round $round"
  unset_case_analysis [get_ports scan_en]
  set slew_misses [llength [slew_nets $block slow]]
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: round $round, $slew_misses nets over the transition limit at slow"
  set open [expr {[worst_slack -max -corner slow] < $setup_margin / 2.0
                  || [worst_slack -min -corner fast] < 0 || $slew_misses > 0}]
}

if {[info exists ::env(CTS_TRIM_TCL)]} {
  align_report $aligned "after the repair"
}

report_slvt eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/12_eco.odb
write_def $::env(RESULTS_DIR)/12_eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v
