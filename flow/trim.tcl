# Trim of the partitions' clock pins. Each pin has a leaf buffer of its own, which is sized again
# or taken out, so that the pin hangs on the net above, whichever brings the partition's port
# registers (the pin's arrival plus the insertion in its view) nearest the mean arrival at the
# top's own registers at the slow corner.

proc view_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set clock [string first "pin(\"clk\")" $text]
    if {$clock < 0 || ![regexp -start $clock {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("(-?[\d.]+)} \
                          $text -> value]} {
      error "trim: no max_clock_tree_path of clk in $lib"
    }
    return $value
  }
  error "trim: no slow view of $master"
}

proc pin_offset {pin insertion} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "trim: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2 + $insertion - [mean_clock_arrival clk slow]}
}

# partitions named in CTS_BALANCED_BLOCKS, each with its leaf buffer and view insertion
proc trimmed_partitions {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(CTS_BALANCED_BLOCKS) [$master getName]] < 0} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
      error "trim: [$inst getName] has no leaf buffer of its own"
    }
    lappend found [list $inst [$driver getInst] [view_insertion [$master getName]]]
  }
  return $found
}

# Each choice is judged on the placement estimates, as the difference that it makes to the
# offset given, so that a routed design is judged by its extracted offset. Returns the nets
# whose wires changed.
proc trim_partition {inst buffer insertion offset} {
  set pin [get_pins [$inst getName]/clk]
  set db [ord::get_db]
  estimate_parasitics -placement
  set base [pin_offset $pin $insertion]
  set kept [[$buffer getMaster] getName]
  set best [list [expr {abs($offset)}] $kept]
  foreach size $::env(CTS_BUF_LIST) {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set guess [expr {$offset + [pin_offset $pin $insertion] - $base}]
    if {abs($guess) < [lindex $best 0]} {
      set best [list [expr {abs($guess)}] $size]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 1]]
  set upper [[$buffer findITerm A] getNet]
  set lower [[$buffer findITerm Y] getNet]
  [$inst findITerm clk] disconnect
  [$inst findITerm clk] connect $upper
  estimate_parasitics -placement
  set bypass [expr {$offset + [pin_offset $pin $insertion] - $base}]
  if {abs($bypass) < [lindex $best 0]} {
    set nets [list [$upper getName]]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
    puts [format "trim: %s port registers %+.1f ps from the top's mean, %+.1f ps on %s" \
      [$inst getName] $offset $bypass [lindex $nets 0]]
    return $nets
  }
  [$inst findITerm clk] disconnect
  [$inst findITerm clk] connect $lower
  puts [format "trim: %s port registers %+.1f ps from the top's mean, %+.1f ps behind %s" \
    [$inst getName] $offset [expr {[lindex $best 0] * ($offset < 0 ? -1 : 1)}] [lindex $best 1]]
  if {[lindex $best 1] eq $kept} {
    return {}
  }
  return [list [$upper getName] [$lower getName]]
}
