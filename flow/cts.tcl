source $::env(FLOW_DIR)/open_corners.tcl

if {[info exists ::env(PRE_RESIZE_TCL)]} {
  source $::env(PRE_RESIZE_TCL)
}

# The tree builder would give the memories a tree of their own, clocked well before the
# registers, which costs hold buffers on every memory input. Their clock pins come off the net
# here and go onto the register tree once it stands.
# Partitions named in CTS_BALANCED_BLOCKS stay on. Their views carry the insertion of their port
# registers (max_clock_tree_path), which the tree builder reads, so it reaches their clock pins
# that much before the registers. Each pin is trimmed once the tree stands, below.
set balanced {}
if {[info exists ::env(CTS_BALANCED_BLOCKS)]} {
  set balanced $::env(CTS_BALANCED_BLOCKS)
}
set block [ord::get_db_block]

# input ports that timing repair left without a buffer of their own get one again
# The ports under case analysis (scan_en) are left to the scan enable tree, and unread ones alone.
if {[info exists ::env(PORT_BUFFER)]} {
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [$net getITerms]
    if {[get_full_name $port] eq "scan_en" || [llength $loads] == 0 || ([llength $loads] == 1
        && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net
    puts "cts: [get_full_name $port] buffered again"
  }
}

set memories {}
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] && [lsearch -exact $balanced [$master getName]] < 0} {
    lappend memories $pin
  }
}
foreach pin $memories {
  $pin disconnect
}

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# memories onto the register tree
# Each memory gets a buffer of its own beside its clock pin, driven from the net above the leaf
# of the nearest register that no clock gate lies before. It then sees every edge at about the
# registers' time, and no leaf is stretched to reach it, which left a leaf's slew over the limit.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    lassign [$pin getAvgXY] found x y
    lappend leaves [list $x $y [$pin getNet]]
  }
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set buffers {}
foreach pin $memories {
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found x y
  if {![dict exists $buffers [$memory getName]]} {
    set nearest [lsort -real -index 0 [lmap leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net
    }]]
    foreach candidate $nearest {
      lassign $candidate distance net
      if {[ungated $net]} {
        break
      }
    }
    set feed [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set index [dict size $buffers]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
    set output [odb::dbNet_create $block clknet_memory_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set buffers [$memory getName] $output
    puts [format "cts: %s clocked from %s beside %s" [$memory getName] [$feed getName] [$net getName]]
  }
  $pin connect [dict get $buffers [$memory getName]]
}
global_connect
detailed_placement

# partitions' clock pins
# The builder balances each pin against its latest registers, so the partitions' port registers
# came 9 to 27 ps after the top's mean once routed. Each pin is trimmed here on the estimates,
# and again by the ECO on the extracted wires.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
if {[info exists ::env(CTS_TRIM_TCL)]} {
  source $::env(CTS_TRIM_TCL)
  estimate_parasitics -placement
  foreach partition [trimmed_partitions $block] {
    lassign $partition inst buffer table
    trim_partition $inst $buffer $table [pin_offset [get_pins [$inst getName]/clk] $table]
  }
}

# port budgets against the built tree and its estimated wires
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/budgets.tcl
read_budgets
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# scan enable tree
# The constraints hold scan_en at 0, so it is freed here to be buffered.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Setup alone here: hold buffers placed on these estimates were found too many once the wires
# were routed, and they stood in the way of setup on the port paths. Hold is repaired on the
# global routes.
source $::env(FLOW_DIR)/vt_cap.tcl
repair_setup_capped cts $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

write_db $::env(RESULTS_DIR)/8_cts.odb
write_def $::env(RESULTS_DIR)/8_cts.def
