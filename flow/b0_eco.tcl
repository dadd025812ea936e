set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/vt_cap.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# repair targets
# The transition limit is met with 10% in hand (108 ps against 120), and setup and hold with the
# margins of the A0 ECO stage, which covered the change of the rerouted wires there.
set slew_margin 10
set setup_margin 12
set hold_margin 5

# Sign-off read the reorder engine's worst hold path, from the input arr2_len[6] to its register,
# 1.6 ps worse than the flow did (run 32: -1.1 ps against +0.5 ps in B0), and the ECO repairs
# only misses, so it times hold against 2 ps more uncertainty than the constraints give.
set hold_guard 2
set max_rounds 3

# bounds of the stepping, in percent of the A0 instances
set added_max_pct 3.0
set moved_max_pct 5.0
# the requirements' cap on SLVT cells, as in the A0 flow (SLVT_CAP_PCT)
set slvt_max_pct $::env(SLVT_CAP_PCT)

# Each mode is timed from the constraints as sign-off reads them: scan_en at 0 and the core
# period in func, scan_en at 1 and 10 ns in shift.
proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_guard}] [all_clocks]
  set_propagated_clock [all_clocks]
  if {[dict exists $::port_offsets $mode]} {
    set references {}
    dict for {port item} [dict get $::port_offsets $mode] {
      lassign $item clock offset
      if {![dict exists $references $clock]} {
        dict set references $clock [at_mean_arrival $clock]
      }
      set_output_delay {*}[dict get $references $clock] -min [expr {-$offset}] [get_ports $port]
    }
  }
}

# output ports as flat timing reads them
# The port budgets count from the register nearest the mean clock arrival. With the partitions'
# registers that mean lies about 25 ps later at FF than in this session on their views, so an
# output's hold reads better here (run 39: tm_spr_tag[13] at +27.9 ps here and -2.0 ps flat, and
# the ECO repaired nothing there). The A0 top's flat timing gives each output's hold without the
# uncertainty, and an output that reads better here has its required time moved by the gap.
set port_offsets [dict create]
proc read_port_offsets {mode} {
  set stream [open $::env(FLAT_PORTS_DIR)/ports_flat_$mode.tsv]
  set lines [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  if {![llength $lines]} {
    error "no output port in $::env(FLAT_PORTS_DIR)/ports_flat_$mode.tsv"
  }
  set widest 0.0
  foreach line $lines {
    if {[llength [set fields [split $line \t]]] != 3} {
      error "ports_flat_$mode.tsv line not read: $line"
    }
    lassign $fields port clock flat
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay min -scenes fast \
                            -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "$port has a hold path flat and none here"
    }
    set here [expr {[get_property $path_end slack] + $::hold_uncertainty + $::hold_guard}]
    if {$here > $flat} {
      dict set ::port_offsets $mode $port [list $clock [expr {$here - $flat}]]
      set widest [expr {max($widest, $here - $flat)}]
    }
  }
  puts [format "b0: %s, %d of %d outputs read more hold here than flat, by up to %.1f ps" $mode \
    [expr {[dict exists $::port_offsets $mode] ? [dict size [dict get $::port_offsets $mode]] : 0}] \
    [llength $lines] $widest]
}

# The constraints pick the register that each port budget counts from by the arrivals on the
# extracted wires, as sign-off does, and their output loads are timed right only once the wires
# are read again, so the wires are extracted before and after them.
proc time_mode {mode} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  read_mode $mode
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

proc hold_misses {corner} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path_end slack] < 0} {
      dict set ends [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  return [dict size $ends]
}

# Slew is counted with scan_en free, so that its buffer tree is held to the limit as well. The
# count of open items that the ECO can repair is returned: nets over the limit but those of the
# clock, failing hold ends, and a setup miss in func.
proc report_state {label} {
  set open 0
  foreach mode {func shift} {
    time_mode $mode
    foreach corner {slow fast} {
      set setup [worst_slack -max -corner $corner]
      set misses [hold_misses $corner]
      puts [format "b0: %s, %s %s setup %.1f ps, hold %.1f ps, %d hold ends failing" $label $mode $corner \
        $setup [worst_slack -min -corner $corner] $misses]
      incr open $misses
      if {$mode eq "func" && $setup < 0} {
        incr open
      }
    }
  }
  time_mode func
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    set nets [slew_nets $::block $corner]
    set clock [llength [lmap net $nets {
      if {![dict exists $::clock_nets $net]} continue
      set net
    }]]
    puts [format "b0: %s, %d nets over the transition limit at %s, %d of them clock nets" $label \
      [llength $nets] $corner $clock]
    incr open [expr {[llength $nets] - $clock}]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $open
}

# clock network
# The tree builder marks every net of the tree as a clock net. Its nets, its cells and the sinks
# are kept as they are, so that no sink changes its pin and no clock wire is routed again.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      error "clock net [$net getName] is not marked as a clock"
    }
  }
}
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
puts "b0: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells and sinks kept"

# A0 timing on the routed wires
if {[info exists ::env(FLAT_PORTS_DIR)]} {
  foreach mode {func shift} {
    time_mode $mode
    read_port_offsets $mode
  }
}
set open [report_state "A0 database"]

# Each round repairs, places the new cells, and routes only the nets on new, resized or moved
# cells again. A round after the first mends what the new wires broke.
remove_fillers
set instances [llength [$block getInsts]]
set start [cell_places $block]
set round 0
while {$open > 0 && $round < $max_rounds} {
  incr round
  set before [cell_places $block]
  global_route -start_incremental

  # max transition
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]

  # setup at the slow corner
  # Only sizes and buffers, so that every A0 cell stays and only the rules of the stepping are used.
  repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_buffer_removal \
    -skip_last_gasp

  # hold in each mode
  # The functional paths go first, so that their setup is guarded at the core period. The shift
  # pass then mends the scan paths that only that mode times. The router would also pad every end
  # that meets the margin narrowly, which took 1,811 buffers in the bank, so only misses are
  # repaired.
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  read_mode shift
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  read_mode func

  set after [cell_places $block]
  set added_cells [added_cells $block $before $after]
  place_new_cells $added_cells
  puts "b0: round $round, [join_regions $block $added_cells] new cells join a placement region"
  legalize_changed $block $before $after
  set after [cell_places $block]

  # changes against the A0 database
  set added 0
  set resized 0
  set moved 0
  set removed 0
  dict for {name place} $after {
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    set origin [dict get $start $name]
    if {[lindex $origin 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $origin 1 2] ne [lrange $place 1 2]} {
      incr moved
    }
  }
  dict for {name place} $start {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  set macros 0
  set macros_moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
      set origin [dict get $start [$inst getName]]
      if {[lrange $origin 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr macros_moved
      }
    }
  }
  lassign [slvt_count] slvt cells

  set touched [touched_nets $before $after]
  set clock_touched [llength [lmap net $touched {
    if {![dict exists $clock_nets $net]} continue
    set net
  }]]
  puts [format "b0: round %d, %d cells added (%.2f%%), %d resized, %d moved (%.2f%%), %d removed, of %d A0 instances" \
    $round $added [expr {100.0 * $added / $instances}] $resized $moved [expr {100.0 * $moved / $instances}] \
    $removed $instances]
  puts [format "b0: round %d, SLVT %d of %d cells (%.1f%%), %d clock nets touched, %d of %d macros moved" \
    $round $slvt $cells [expr {100.0 * $slvt / $cells}] $clock_touched $macros_moved $macros]

  # bounds of the stepping
  set failures {}
  if {100.0 * $added >= $added_max_pct * $instances} {
    lappend failures "new cells reach $added_max_pct% of the instances"
  }
  if {100.0 * $moved >= $moved_max_pct * $instances} {
    lappend failures "moved cells reach $moved_max_pct% of the instances"
  }
  if {$removed > 0} {
    lappend failures "$removed A0 cells removed"
  }
  if {100.0 * $slvt > $slvt_max_pct * $cells} {
    lappend failures "SLVT share over $slvt_max_pct%"
  }
  if {$clock_touched > 0} {
    lappend failures "$clock_touched clock nets touched"
  }
  if {$macros_moved > 0} {
    lappend failures "$macros_moved macros moved"
  }
  if {[llength $failures]} {
    puts "b0: FAIL [join $failures {; }]"
    exit 1
  }

  set rewired [unroute_nets $block $touched]
  puts "b0: round $round, $rewired nets rerouted"
  if {$rewired == 0} {
    global_route -end_incremental
    break
  }

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  detailed_route -check_only -output_drc $reports/b0_drc.rpt
  set report [open $reports/b0_drc.rpt]
  puts "b0: round $round, [regexp -all -line {^violation type} [read $report]] router violations"
  close $report

  set open [report_state "round $round"]
}

# The cap on SLVT cells holds for the B0 database whether or not a round ran: a database that
# needed no repair carries the A0 share, which the rounds above never count.
lassign [slvt_count] slvt cells
puts [format "b0: SLVT %d of %d cells (%.1f%%) in the B0 database" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {100.0 * $slvt > $slvt_max_pct * $cells} {
  puts "b0: FAIL SLVT share over $slvt_max_pct%"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the flags go, so that the database carries no setting of this script
foreach name [dict keys $clock_nets] {
  [$block findNet $name] setDoNotTouch 0
}
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 0
}

# the database last, so that a run cut short leaves none
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v
write_db $::env(RESULTS_DIR)/final.odb

report_state "B0 database"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/b0_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/b0_hold_$corner.rpt
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/b0_limits.rpt
