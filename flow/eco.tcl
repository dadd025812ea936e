set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $places
}

# timing on the routed wires, extracted as sign-off extracts them
source $::env(FLOW_DIR)/budgets.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_budgets
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_slack "routed database"

# Only the last misses are repaired here. Every other wire stays: the fillers go, the global
# router starts incrementally, and only the nets on new, resized, moved or removed cells lose
# their wires before the detailed router reconnects them.
# The margins cover the change in the rerouted wires: at a margin of 5 ps a reorder miss of
# -6.5 ps came out at +1.5 ps once routed, and at 12 ps at +9.9 ps.
set setup_margin 12
set hold_margin 5
remove_fillers
set before [cell_places $block]
global_route -start_incremental

# partitions' clock pins, trimmed again on the extracted wires (see cts.tcl)
set trimmed {}
if {[info exists ::env(CTS_TRIM_TCL)]} {
  source $::env(CTS_TRIM_TCL)
  set partitions {}
  foreach partition [trimmed_partitions $block] {
    lassign $partition inst buffer table
    lappend partitions [list $inst $buffer $table [pin_offset [get_pins [$inst getName]/clk] $table]]
  }
  foreach partition $partitions {
    lappend trimmed {*}[trim_partition {*}$partition]
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  read_budgets
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_slack "partitions' clock pins trimmed"
}

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set after [cell_places $block]

set touched [dict create]
dict for {name place} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $place 0 2]} {
    foreach net [lindex $place 3] {
      dict set touched $net 1
    }
  }
}
set removed 0
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net [lindex $place 3] {
      dict set touched $net 1
    }
  }
}
foreach name $trimmed {
  dict set touched $name 1
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed, $rewired nets rerouted"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt
set report [open $::env(RESULTS_DIR)/reports/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $report]] router violations"
close $report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/12_eco.odb
write_def $::env(RESULTS_DIR)/12_eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_budgets
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_slack "after the ECO"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(RESULTS_DIR)/reports/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(RESULTS_DIR)/reports/eco_hold_$corner.rpt
}
